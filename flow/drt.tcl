source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# The route itself runs in flow/drt.py, which writes 12_route.odb. This session reports on it.
read_db $build/12_route.odb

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
