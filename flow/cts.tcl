source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/9_stitch.odb
source [file dirname [info script]]/timing_setup.tcl
source [file dirname [info script]]/padding.tcl

# The flow leaves the scan enable free, so shift paths are timed and get hold repair too.
# Sign-off holds it per mode, so the enable itself keeps only its hold checks here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
free_scan_enable

# REPAIR
# Stitching has rewired every scan input since placement, so slew is repaired once more.
estimate_parasitics -placement
repair_design

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. They are taken off now and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# TREE
# Clock wires are estimated at M5, since the trunks run on M6 and M7 and the leaves mostly on M3 to M5.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin, driven by the nearest trunk net
# of its own clock: the nets between the root and the leaf buffers, including those that feed
# the clock gates. A long way to the SRAM then runs on the trunk layers, and the SRAM is clocked
# at most one leaf level before the flops around it. Clock gates are not crossed here.
proc trunk_nets {net cross_gates} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      set is_gate [expr {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {$is_gate} {
        incr tree_loads
      }
      if {[regexp {^(BUF|INV)} $master] || ($is_gate && $cross_gates)} {
        incr tree_loads [expr {!$is_gate}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$loads > 0 && $loads == $tree_loads} {
      lappend found $net
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer_offset [expr {3 * $dbu}]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance inf
  foreach net [trunk_nets $root 0] {
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # The buffer starts a few microns outside the macro edge that holds the pin.
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $sram_buffer_offset}]
  } else {
    set x [expr {[$box xMax] + $sram_buffer_offset}]
  }
  $iterm connect $best
  set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sram_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts [format "cts: %s/%s on %s through clkbuf_sram_%d, the net passes %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $index [expr {$best_distance / $dbu}]]
  incr index
}

# LONG SRAM BRANCHES
# The nearest trunk net can pass up to 165 um from an SRAM, and at the trunk's single width such a
# branch alone breaks the 320 ps slew limit after global routing. Long clock wires get repeaters
# here, before the SRAM arrivals are balanced.
estimate_parasitics -placement
repair_clock_nets

# LEGALIZE
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again now that the tree is built, so port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# An SRAM hung on a trunk net beside it is clocked up to a leaf level before the registers that
# feed it, which costs its input paths setup. Delay buffers go in front of its clock pin until
# it arrives within half a buffer delay of the mean arrival at those registers.
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set sram [[$iterm getInst] getName]
  set clock_pin [get_pins $sram/[[$iterm getMTerm] getName]]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                 -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_full_name [get_cells -of_objects $pin]] ne $sram && $arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set start [get_property $clock_pin arrival_max_rise]
  lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set step 20.0
  set added 0
  while {$added < 8} {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$target - $arrival < $step / 2} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -location $location \
      -buffer_name clkdly_sram_$index -net_name clkdly_net_$index
    set step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
    incr added
    incr index
    if {$step < 1.0} {
      break
    }
  }
  puts [format "cts: %s clocked at %.0f ps, %d delay buffers, now %.0f ps against %.0f ps at %d registers" \
    [get_full_name $clock_pin] $start $added [get_property $clock_pin arrival_max_rise] $target [llength $arrivals]]
}

# CLOCK LEAF SLEW
# Sign-off holds clock pins to 60 ps at TT. Clock-pin slew at SS on extracted wires reads about 4%
# above TT, and 15% above the estimate here: a map_clk leaf estimated at 55.6 ps read 64.2 ps
# extracted and 61.6 ps at TT in sign-off. Leaves over 45 ps here are split, before hold repair,
# so the repair sees their new buffers.
source [file dirname [info script]]/clock_leaves.tcl
puts "cts: [split_clock_leaves 45.0 clkleaf_cts] clock nets over 45 ps split"
estimate_parasitics -placement

# TRUNK RULE
# Core clock nets from the port down to the last buffer level route on M6 and M7 only, at double
# spacing. The global router keeps clock nets that reach no register clock pin within the clock
# layer range, so a trunk net is exactly such a net, here taken through the clock gates.
# The rule keeps the layer's own width. The width table of M6 and M7 allows 0.032 and then 0.16 um,
# so a 0.064 um wire is not a legal width, and where it met a via pad the detailed router found
# RECTONLY markers and moved the trunk down to M5 instead.
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [trunk_nets [[$block findBTerm core_clk] getNet] 1] {
  $net setNonDefaultRule $trunk_rule
  incr trunks
}
puts "cts: $trunks core clock trunk nets get the rule clock_trunk"

# REPAIR
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -repair_tns 100 -max_utilization 80 -verbose
repair_timing -hold -hold_margin 10 -max_utilization 80 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $build/10_cts.odb

# PICTURE
# Clock buffers, clock gates and flops over the macros, so the tree and its trunk can be seen.
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/StdCells/* visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Instances/StdCells/Clock tree/*} visible true
  gui::set_display_controls Instances/StdCells/Sequential visible true
  save_image -width 1200 $build/10_cts.png
" false
