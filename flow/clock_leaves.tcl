# PORT REGISTERS
# Registers on paths from or to a functional port, scan ports aside.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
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
# A leaf net of the tree whose sinks lie far apart can break the clock slew limit. The sinks
# farther from its driver get a BUFx12 of their own at their centre. SRAM clock pins are left to
# their own delay buffers. Port registers stay on the leaf, because sign-off holds their clock
# arrival to 50 ps of their mean and the split buffer adds about 30 ps, which put five input
# registers 52.3 ps late at SS in the first run with the port mends.
proc split_clock_leaves {limit prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ports [port_registers]
  set leaf_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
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
      if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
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
