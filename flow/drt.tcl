source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/11_trunk.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing_setup.tcl

# DETAILED ROUTE
# The trunk nets are already routed, but the router may still reroute one near its pins, off M6
# and M7, as on two nets in release 2.1, and only the rule report shows it. The reserved M6 and
# M7 tracks are off the track grid and under obstructions, so the router never uses them. The
# last few markers cost the router an hour of iterations in earlier runs (runs/routing.rst), so
# it stops at 30 and the ECO stage's route takes what is left.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
puts "drt: [detailed_route_num_drvs] violations after detailed route"

# CONNECTIVITY
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "drt: $unrouted signal nets without wires"
check_antennas
report_design_area
write_db $build/12_route.odb

# PICTURE
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls {Shape Types/Routing/*} visible true
  gui::set_display_controls Nets/Signal visible true
  gui::set_display_controls Nets/Clock visible true
  gui::set_display_controls Instances/Macro visible true
  save_image -width 1200 $build/12_route.png
" false
