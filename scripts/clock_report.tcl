source [file dirname [info script]]/../flow/config.tcl
set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir [expr {[info exists ::env(CHECKS_OUT)] ? $::env(CHECKS_OUT) : "build/checks"}]/clock
file mkdir $out_dir
if {![file exists $database]} {
  puts "clock_report: FAIL, $database not found"
  exit 1
}

# SESSION
# One corner per session, so every arrival below belongs to that corner.
read_db $database
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get $corner_process $corner] $vt_flavors] $macro_libs] {
  read_liberty $lib
}

# TREE
set block [ord::get_db_block]
foreach port {core_clk apb_pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock_report: FAIL, port $port is missing or drives nothing"
    exit 1
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "clock_report: FAIL, $port drives $direct registers directly, so no clock tree is built"
    exit 1
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${corner}.spef
  read_spef $out_dir/${corner}.spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# REGISTER SETS
set west [get_fanout -from [get_ports {smp_data0* smp_data1* smp_zone* smp_gate}] -flat -endpoints_only -only_cells]
set east [get_fanin -to [get_ports {rec_data* rec_valid}] -flat -startpoints_only -only_cells]

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e9} {
      lappend values $arrival
    }
  }
  return $values
}

# REPORT
set report [open $out_dir/${mode}_${corner}.txt w]
puts $report "clock_report: $database, mode $mode, corner $corner, parasitics $parasitics"
puts $report "clock_report: latest rising arrival at each register clock pin, with the SDC's derates, in ps"
foreach clock {core_clk apb_pclk} {
  set all_pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set sets [list "all registers" $all_pins]
  if {$clock eq "core_clk"} {
    lappend sets "west smp_* input registers" [get_pins -quiet -of_objects $west -filter "is_register_clock"]
    lappend sets "east rec_* output registers" [get_pins -quiet -of_objects $east -filter "is_register_clock"]
  }
  foreach {name pins} $sets {
    set values [arrivals $pins]
    set count [llength $pins]
    if {[llength $values] == 0} {
      puts $report [format "clock_report: %-5s %-4s %-8s %-27s %5d registers, no clock arrival" \
        $mode $corner $clock $name $count]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "clock_report: %-5s %-4s %-8s %-27s %5d registers, %5d clocked, insertion %.1f to %.1f mean %.1f, skew %.1f" \
      $mode $corner $clock $name $count [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
close $report
puts [exec cat $out_dir/${mode}_${corner}.txt]
