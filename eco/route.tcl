source flow/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/padding.tcl
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONNECTIONS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# NETLIST EDITS
# Written by eco/cones.py: the new cells of the patched netlist and the register inputs that
# they drive.
set disconnected {}
foreach line [split [string trim [read [open $build/cones.tcl]]] "\n"] {
  if {[regexp {^\[\[\$block findInst \{(.*)\}\] findITerm (\w+)\] disconnect$} $line -> name pin]} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend disconnected $net
    }
  }
  eval $line
}

# DEAD CELLS
# The old cones lose their loads one by one, from the register inputs backwards.
proc loads {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set work $disconnected
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net isSpecial] || [loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
      || [regexp {^(DFF|SDF|ICG|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells without loads removed"
set handle [open $reports/eco_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# SETUP MARGIN
# The release's worst path at the slow corner (to u_csr.stage_data[175]) crosses the block on one
# 145 um net from place3997 to the NAND2 _106639_, whose far end reads a slew of 170 ps and 54 ps
# of wire delay. A repeater at the middle of that net splits the wire.
set driver [$block findInst place3997]
set load [$block findInst _106639_]
if {$driver eq "NULL" || $load eq "NULL"} {
  error "eco: the path through place3997 and _106639_ is not in this database"
}
set long_net [[$driver findITerm Y] getNet]
set x [expr {([lindex [$driver getLocation] 0] + [lindex [$load getLocation] 0]) / 2.0 / $dbu}]
set y [expr {([lindex [$driver getLocation] 1] + [lindex [$load getLocation] 1]) / 2.0 / $dbu}]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$long_net getName]] -location [list $x $y] \
  -buffer_name eco_repeater -net_name eco_repeater_net
report_checks -path_delay max -through [get_pins _106639_/Y] -format end

# PLACEMENT
# Each new cell is pulled to the drivers of its inputs and to the loads of its output, with the
# other new cells where they stand, until the positions settle. A chain of new cells then spreads
# along its path instead of jumping between the ends. Every start cell is locked, so
# legalization moves only the new ones.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    $inst setPlacementStatus PLACED
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set peers {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
          lappend peers [centre [$other getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend peers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[llength $peers] > 0} {
        lappend points [list [expr {[tcl::mathop::+ {*}[lmap point $peers { lindex $point 0 }]] / [llength $peers]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $peers { lindex $point 1 }]] / [llength $peers]}]]
      }
    }
    if {[llength $points] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# NEW LOGIC
# The copied cones come from synthesis without buffers, so the resizer sizes and buffers them on
# placement estimates. It cannot be kept off the start cells (marking them dont_touch stops it
# with ODB-0370 when it rebuffers), so a start cell that it resizes to another width gets its
# master back, and only the new cells and buffers are legalized. The nets of the release keep
# their extracted parasitics, read again over the estimates.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
report_worst_slack -max
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 80 -skip_buffer_removal
set reverted 0
set swapped 0
foreach inst $locked {
  set master [$db findMaster [dict get $start_cells [$inst getName]]]
  if {[$inst getMaster] ne $master} {
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      $inst swapMaster $master
      incr reverted
    } else {
      incr swapped
    }
  }
}
puts "eco: $reverted start cells resized to another width and given their master back, $swapped kept at their width"
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_checks -path_delay max -format end -group_path_count 5
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The cells that the repairs added take the ECO's prefix, so the frozen comparison can name them.
set index 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match eco_* [$inst getName]]} {
    $inst rename eco_buffer_$index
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
write_db $build/1_eco.odb
