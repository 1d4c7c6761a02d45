source flow/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Each round reads the database before it and the parasitics extracted from it.
set from $::env(FLOW_ECO_FROM)
set to $::env(FLOW_ECO_TO)
read_db $build/$from.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/padding.tcl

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

# The round of the release flow, except that no cell of the released layout moves or goes, and
# the clock tree is left as it is. A released cell that the resizer takes to another width gets
# its master back, since a wider cell would have to move.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 80 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 80 -skip_buffer_removal
set reverted 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || ![dict exists $before_masters $name]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $before_masters $name]]
  if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
    $inst swapMaster $master
    incr reverted
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $reverted released cells resized to another width and given their master back"
report_worst_slack -max
report_worst_slack -min
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The cells that this round adds take the ECO's prefix, so the frozen comparison can name them.
set index 0
foreach inst [$block getInsts] {
  if {![dict exists $before_masters [$inst getName]] && ![string match eco_* [$inst getName]]} {
    $inst rename eco_repair_$index
    incr index
  }
}
puts "eco: $index cells added by the repairs"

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
