source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# SESSION
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
read_db $build/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get $corner_process $corner] $vt_flavors] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
if {$mode eq "model"} {
  # The timing model is written without the SDC's driving cells, because the one on the
  # clock port would be counted into every arc.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
} else {
  read_sdc constraints/$mode.sdc
}
source $platform_dir/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same parasitics.
set spef $views/edenton_mds_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# LIBERTY
# The source latency belongs to the level above.
if {$mode eq "model"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name edenton_mds_$corner $views/edenton_mds_$corner.lib
  exit
}

# TIMING
set prefix $views/timing_${mode}_$corner
with_output_to_variable summary {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
set handle [open $prefix.summary.rpt w]
puts $handle [regsub -all -line {^} [string trimright $summary] "$mode $corner "]
close $handle
puts [regsub -all -line {^} [string trimright $summary] "views: $mode $corner "]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} > $prefix.setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} > $prefix.hold_paths.rpt
report_clock_skew -setup > $prefix.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# NETLIST AND ABSTRACT
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/edenton_mds.v
write_verilog -include_pwr_gnd $views/edenton_mds_power.v
write_abstract_lef -bloat_occupied_layers $views/edenton_mds.lef

# RESERVED TRACKS IN THE ABSTRACT
# The abstract obstructs M6 and M7 over the whole block, which would close the chip's feedthrough
# tracks. Each M6 and M7 obstruction is cut open on every fourth track, counted from the die origin,
# by the track's half width and spacing, the same keep-out that the block's own shapes leave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reserved {}
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set origin [$die xMin]
  } else {
    set tracks [$grid getGridY]
    set origin [$die yMin]
  }
  set first [expr {([tcl::mathfunc::min {*}$tracks] - $origin) % $pitch + $origin}]
  set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set reserved $layer_name [list [expr {[$layer getDirection] eq "VERTICAL"}] $first $pitch $keep_out]
}

proc lef_rect {rect dbu} {
  format "     RECT  %s ;" [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }]
}

# Slabs run across the given axis, and slabs whose open spans match are merged.
proc cut_rect {rect holes axis} {
  set other [expr {1 - $axis}]
  set inside {}
  foreach hole $holes {
    set clipped [list [expr {max([lindex $hole 0], [lindex $rect 0])}] [expr {max([lindex $hole 1], [lindex $rect 1])}] \
      [expr {min([lindex $hole 2], [lindex $rect 2])}] [expr {min([lindex $hole 3], [lindex $rect 3])}]]
    if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
      lappend inside $clipped
    }
  }
  if {$inside eq {}} {
    return [list $rect]
  }
  set edges [list [lindex $rect $axis] [lindex $rect $axis+2]]
  foreach hole $inside {
    lappend edges [lindex $hole $axis] [lindex $hole $axis+2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach hole $inside {
      if {[lindex $hole $axis] <= $low && [lindex $hole $axis+2] >= $high} {
        lappend covered [list [lindex $hole $other] [lindex $hole $other+2]]
      }
    }
    set spans {}
    set start [lindex $rect $other]
    foreach span [lsort -integer -index 0 $covered] {
      if {[lindex $span 0] > $start} {
        lappend spans [list $start [lindex $span 0]]
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
    if {$start < [lindex $rect $other+2]} {
      lappend spans [list $start [lindex $rect $other+2]]
    }
    if {$slabs ne {} && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $high
    } else {
      lappend slabs [list $low $high $spans]
    }
  }
  set pieces {}
  foreach slab $slabs {
    lassign $slab low high spans
    foreach span $spans {
      set piece $rect
      lset piece $axis $low
      lset piece $axis+2 $high
      lset piece $other [lindex $span 0]
      lset piece $other+2 [lindex $span 1]
      lappend pieces $piece
    }
  }
  return $pieces
}

set handle [open $views/edenton_mds.lef]
set lines [split [read $handle] "\n"]
close $handle

# PIN CLEARANCE IN THE ABSTRACT
# The abstract also obstructs every pin layer over the whole block, the supply straps on M9 among
# them. Each pin shape is cut out of the obstruction on its own layer with the layer's widest
# spacing around it. The kit sets USEMINSPACING OBS OFF, so a router spaces to the obstruction
# beside a pin by its real width, and the wide-metal rule applies.
set span [expr {max([$die dx], [$die dy])}]
set holes {}
set clearances {}
set pin ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    OBS { set pin "" }
    LAYER { set layer_name [lindex $words 1] }
    RECT {
      if {$pin ne ""} {
        set spacing [[[ord::get_db_tech] findLayer $layer_name] getSpacing $span $span]
        dict set clearances $layer_name $spacing
        set rect [lmap value [lrange $words end-4 end-1] { expr {round($value * $dbu)} }]
        dict lappend holes $layer_name [lmap value $rect sign {-1 -1 1 1} { expr {$value + $sign * $spacing} }]
      }
    }
  }
}

set edited {}
set in_obstruction 0
set layer_name ""
set openings 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obstruction 1 }
    END { set in_obstruction 0 }
    LAYER { set layer_name [lindex $words 1] }
  }
  if {!$in_obstruction || [lindex $words 0] ne "RECT" ||
      (![dict exists $reserved $layer_name] && ![dict exists $holes $layer_name])} {
    lappend edited $line
    continue
  }
  set rect [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
  set pieces [list $rect]
  if {[dict exists $reserved $layer_name]} {
    set pieces {}
    lassign [dict get $reserved $layer_name] vertical first pitch keep_out
    lassign [expr {$vertical ? {0 2} : {1 3}}] low_index high_index
    set start [lindex $rect $low_index]
    set high [lindex $rect $high_index]
    set group [expr {max(0, ($start - $keep_out - $first - 3 * $pitch) / (4 * $pitch))}]
    while {[set centre [expr {$first + (4 * $group + 3) * $pitch}]] - $keep_out < $high} {
      if {$centre + $keep_out > $start} {
        if {$centre - $keep_out > $start} {
          set piece $rect
          lset piece $low_index $start
          lset piece $high_index [expr {$centre - $keep_out}]
          lappend pieces $piece
        }
        set start [expr {$centre + $keep_out}]
        incr openings
      }
      incr group
    }
    if {$start < $high} {
      lset rect $low_index $start
      lappend pieces $rect
    }
  }
  foreach piece $pieces {
    if {[dict exists $holes $layer_name]} {
      set cut [cut_rect $piece [dict get $holes $layer_name] 0]
      set across [cut_rect $piece [dict get $holes $layer_name] 1]
      if {[llength $across] < [llength $cut]} {
        set cut $across
      }
    } else {
      set cut [list $piece]
    }
    foreach part $cut {
      lappend edited [lef_rect $part $dbu]
    }
  }
}
set handle [open $views/edenton_mds.lef w]
puts -nonewline $handle [join $edited "\n"]
close $handle
puts "views: the abstract leaves $openings reserved M6 and M7 track openings"
dict for {layer_name shapes} $holes {
  puts [format "views: the abstract clears %d pin shapes on %s by %.3f um" [llength $shapes] $layer_name \
    [expr {double([dict get $clearances $layer_name]) / $dbu}]]
}
