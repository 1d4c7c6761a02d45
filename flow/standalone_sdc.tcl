source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set role $::env(FLOW_SDC_ROLE)
set views $build/views
set out $build/handoff_sdc
file mkdir $out
set_thread_count $::env(THREADS)

# SESSION
read_db $build/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get $corner_process $corner] $vt_flavors] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# PARASITICS AND CONSTRAINTS
# The parasitics come before the SDC, as in sign-off, so the port budgets choose their reference
# registers on extracted wires. They are read again after it, because OpenSTA times a load that is
# set after the parasitics wrongly until they are read once more.
read_spef $views/edenton_mds_$corner.spef
if {$role eq "write"} {
  read_sdc constraints/$mode.sdc
} else {
  read_sdc $out/${mode}_$corner.sdc
  if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    error "the stand-alone SDC loaded the sign-off helper"
  }
}
read_spef $views/edenton_mds_$corner.spef

# SLACK
set slack_file $out/${mode}_${corner}_$role.slack.rpt
with_output_to_variable figures {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 3
}
# Warnings come once a session, wherever the first report is, so they stay out of the comparison.
set figures [join [lsearch -all -inline -not -regexp [split $figures \n] {^\[(WARNING|INFO)}] \n]
set handle [open $slack_file w]
puts $handle $figures
close $handle
puts "standalone_sdc: $mode $corner $role, [lindex [split [string trim $figures] \n] 0]"
if {$role ne "write"} {
  exit
}

# STAND-ALONE SDC
# Each at_mean_arrival of the project SDC becomes the options it returned in this session, with
# the reference register written out, and the helper's source line goes.
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  if {[dict exists $references $clock]} {
    error "at_mean_arrival chose two registers for $clock"
  }
  dict set references $clock $pin
}
set database_name final.odb
if {[file type $build/final.odb] eq "link"} {
  append database_name " ([file readlink $build/final.odb])"
}
set handle [open constraints/$mode.sdc]
set lines [split [string trimright [read $handle]] \n]
close $handle
set written [list \
  "# Written by flow/standalone_sdc.tcl from constraints/$mode.sdc on $database_name at the $corner corner." \
  "# Port delays count from the clock pin of the register nearest the mean clock arrival, named below." \
  ""]
foreach line $lines {
  if {[regexp {^\s*source\s+\S*signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*)set (\S+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent name clock]} {
    if {[dict exists $references $clock]} {
      set pin [dict get $references $clock]
      lappend written "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
      lappend written "${indent}set $name \[list -clock $clock\]"
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|signoff} $line]} {
    error "constraints/$mode.sdc uses the sign-off helper in a form not resolved here: $line"
  }
  lappend written $line
}
set handle [open $out/${mode}_$corner.sdc w]
puts $handle [join $written \n]
close $handle
dict for {clock pin} $references {
  puts "standalone_sdc: $mode $corner $clock reference $pin, mean arrival [format %.1f [mean_clock_arrival $clock]] ps with extracted wires"
}
