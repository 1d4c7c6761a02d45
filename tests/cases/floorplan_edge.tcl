# OUTLINE BEFORE THE FREEZE
# The flow's floorplan stage is read and run with the core that synthesis gave before the outline
# was fixed, so the case follows every other change to the stage.
set stage flow/floorplan.tcl
set handle [open $stage]
set script [read $handle]
close $handle

set replaced [regsub -line {^set core_width .*$} $script {set core_width 149.418} script]
incr replaced [regsub -line {^set core_height .*$} $script {set core_height 238.950} script]
if {$replaced != 2} {
  error "floorplan_edge: $stage no longer sets core_width and core_height on lines of their own"
}

info script $stage
eval $script
