set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_STAGE).odb

# TRUNK NETS
# The core clock nets from the port down to the last buffer level, found as in the rule report.
# Every other clock net is drawn as a signal in this session only, so the clock layer shows the trunk.
set block [ord::get_db_block]
set trunk {}
set seen {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set tree {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend tree $iterm
    }
  }
  if {$loads > 0 && $loads == [llength $tree]} {
    dict set trunk [$net getName] 1
  }
  foreach iterm $tree {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $trunk [$net getName]]} {
    $net setSigType SIGNAL
  }
}
puts "trunk_image: [dict size $trunk] trunk nets"

# PICTURE
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -area $area -resolution 0.25 $build/$::env(FLOW_STAGE)_trunk.jpg
exit
