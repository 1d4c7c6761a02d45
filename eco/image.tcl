read_db $::env(ECO_IMAGE_DB)

# PICTURE
# The ECO's cells and the nets that they drive, highlighted over the macros and the outlines of
# the standard cells. No other wire is drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
set cells 0
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        gui::highlight_net [[$iterm getNet] getName] 0
      }
    }
  }
}
puts "eco_image: $cells cells highlighted"
save_image -area $area -resolution 0.25 $::env(ECO_IMAGE_OUT)
exit
