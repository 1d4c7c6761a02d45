# A leaf net of the tree whose sinks lie far apart can break the clock slew limit. The sinks
# farther from its driver get a BUFx12 of their own at their centre. SRAM clock pins are left to
# their own delay buffers.
proc split_clock_leaves {limit prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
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
