set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set expected $::env(HANDOFF_EXPECT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AT SS
foreach lib [concat [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_*.lib]] {
  read_liberty $lib
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}
read_liberty $folder/liberty/edenton_mds_slow.lib

# DESIGN
read_verilog $folder/edenton_mds.v
link_design edenton_mds
set ::clock_tree_built 1
read_sdc $folder/sdc/${mode}_slow.sdc
read_spef $folder/spef/edenton_mds_slow.spef

# SLACK
with_output_to_variable figures {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
set figures [lsearch -all -inline -not -regexp [split [string trim $figures] \n] {^\[(WARNING|INFO)}]

# UNTIMED ENDPOINTS
# Every register must be timed in both modes, those behind clock gates too.
with_output_to_variable untimed {
  check_setup -unconstrained_endpoints
}
set untimed [string trim $untimed]
if {$untimed eq ""} {
  set untimed_count 0
} elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $untimed -> untimed_count]} {
  set untimed_count "unread ($untimed)"
}
set handle [open $expected]
set project [lrange [split [read $handle] \n] 0 3]
close $handle
puts "handoff_sta: $mode SS [join $figures {, }], $untimed_count unconstrained endpoints"
if {[namespace exists ::clock_arrival]} {
  puts "handoff_sta: FAIL, $mode loaded the sign-off helper"
} elseif {$untimed_count ne "0"} {
  puts "handoff_sta: FAIL, $mode leaves $untimed_count endpoints unconstrained"
} elseif {$figures ne $project} {
  puts "handoff_sta: FAIL, $mode gives [join $figures {, }] against the project's [join $project {, }]"
} else {
  puts "handoff_sta: PASS, $mode"
}
