# PORT REGISTERS
# Registers on paths from or to a port, the ends of the scan chains included: sign-off times
# scan_in and scan_out in func and holds those registers to the same 50 ps of the mean clock
# arrival as the others.
proc port_registers {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $registers
}

# LEAF SPLIT
# A leaf net of the tree whose sinks lie far apart can break the clock slew limit. The registers
# farther from its driver get a BUFx12 of their own at their centre. SRAM clock pins are left to
# their own delay buffers. Port registers stay on the leaf, because sign-off holds their clock
# arrival to 50 ps of their mean and the split buffer adds about 30 ps, which put five input
# registers 52.3 ps late at SS in the first run with the port mends.
#
# Only register clock pins move. The tree can also hang a register on a net above the leaves, and
# moving the far half of such a net's loads moves whole leaves behind the new buffer. In release
# 2.2's first release run the tree stage and both ECO rounds did so on a net of
# u_datapath.clk_loader, which then had two new buffers in a row in front of leaf buffers: chain
# 2's last register, u_datapath.u_profile_loader.field_lv[5], came 91.2 ps from the mean clock
# arrival at SS, a scan path behind them missed hold by 15.2 ps at FF, and the net, whose loads the
# rounds had made all tree cells, was rerouted off M6 and M7 as a trunk net. A register moved off
# such a net leaves it to the tree cells, so the trunk stage routes it on M6 and M7.
proc split_clock_leaves {limit prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ports [port_registers]
  set leaf_nets [dict create]
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    dict set register_pins [get_full_name $pin] 1
    if {[get_property $pin slew_max_rise] > $limit} {
      set net [get_nets -of_objects $pin]
      dict set leaf_nets [get_full_name $net] $net
    }
  }
  set index 0
  dict for {name net} $leaf_nets {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]
          || ![dict exists $register_pins [get_full_name $pin]]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    if {[llength $far] == 0} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
      lassign $sink distance x y pin
      lappend loads $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name ${prefix}_buf_$index -net_name ${prefix}_net_$index
    puts [format "%s: clock net %s split, %d of %d sinks on %s_buf_%d" $prefix $name [llength $far] \
      [llength $sinks] $prefix $index]
    incr index
  }
  return $index
}
