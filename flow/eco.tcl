source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Each round reads the database before it and the parasitics extracted from it.
set from $::env(FLOW_ECO_FROM)
set to $::env(FLOW_ECO_TO)
read_db $build/$from.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing_setup.tcl
source [file dirname [info script]]/padding.tcl

# The scan enable stays free, as in the clock tree stage, with only its hold checks.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# Each corner reads the parasitics extracted from this database in a session of its own
# (flow/extract.tcl), as sign-off reads its own.
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $build/$from.spef
}
report_worst_slack -max
report_worst_slack -min

# CONNECTIONS BEFORE
# A net is routed again when any of its pins changed or moved.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# REPAIR
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The scan inputs are joined to their chains after the port buffers were placed, so each meets
# its first flop directly. A buffer beside each pin takes its loads.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_name $port]]
  set loads {}
  set buffered 1
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name scan_in_buf_$index -net_name scan_in_net_$index
  incr index
}
puts "eco: $index scan inputs buffered"

# A chain's last flop can drive its scan output and functional logic on one net. A buffer beside
# the flop then takes the port alone, so the port meets a buffer and the flop's own loads keep
# their wires. The last flop can lie far from the south edge (200 um in the first 1 GHz run), and
# a buffer at the port that took both left 430 ps of slew on the loads back at the flop.
set index 0
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_out_buf_$index -net_name scan_out_net_$index
  incr index
}
puts "eco: $index scan outputs buffered"

# CLOCK LEAF SLEW
# The tree stage splits leaf nets on estimated wires. One that still breaks the limit on extracted
# wires is split here, and its new buffer's wires are estimated only until the next extraction.
source [file dirname [info script]]/clock_leaves.tcl
puts "eco: [split_clock_leaves 60.0 clkleaf] clock nets over 60 ps split"

# Extracted wires put a few long nets over the Liberty slew limit that the estimates had met.
repair_design

# LOAD SLEW AT FF
# Repair judges slew where it can change a driver, and a net whose driver is already large can
# still end over the limit at its far loads. At FF the loads' pin capacitance is higher, and in the
# first 1 GHz run a BUFx16f with 48 AO21 loads read 337 ps at 13 of them on extracted wires. The
# loads over the limit at any corner get a buffer of their own at their centre.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set far_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $far_loads {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name load_split_$index -net_name load_split_net_$index
  incr index
}
puts "eco: [dict size $far_loads] nets with loads over the slew limit split"
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80

# Cells that kept their master are locked, so only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_masters $name]
      && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# FILL AND ROUTE
# As in the routing stage, the rows are filled before the router runs.
set fill_masters {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"
write_db $build/$to.odb
write_def $build/$to.def
