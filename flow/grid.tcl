source [file dirname [info script]]/config.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/4_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# TAPS
# Endcaps close every row, also the short rows beside macros, so every cell stays within 30 um of a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# M6 and M7 carry no straps, only single-cut via stacks from M5 to M8. A stack sits where an M5
# strap crosses an M8 strap, so both are centred on the second track of a group of four (counted
# from the die origin), which keeps every stack pad off the reserved fourth track and its spacing.
# A stripe's offset is that of its centre line.
set group_pitch 0.256
set group_center 0.080
proc strap_offset {first_edge width grid_start} {
  global group_pitch group_center
  set groups [expr {ceil(($first_edge + $width / 2.0 - $group_center) / $group_pitch)}]
  return [expr {$group_center + $groups * $group_pitch - $grid_start}]
}

# CORE GRID
# The straps are dense enough to feed each SRAM's 4.5 mW through a dozen or more M5 to M8 stacks,
# because a single-cut stack is the grid's largest resistance. At half these pitches the delay
# line dropped 6.3% against the 3% limit.
set m5_width 0.120
set m5_pitch 2.560
set m8_width 1.600
set m8_pitch 5.120
set m9_width 1.600
set m9_pitch 10.240
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [strap_offset [expr {$core_x + 0.3}] $m5_width $core_x]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [strap_offset [expr {$core_y + 1.0}] $m8_width $core_y]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
# The default via array between M8 and M9 breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply pins run along M4, and the core grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build/5_grid.odb
