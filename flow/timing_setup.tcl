# TIMING SESSION
read_libraries
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. The flow times the slow corner, where
# clock pins read only about 4% slower, so this bound serves repairs of the clock path and the
# leaf nets are judged against tighter bounds in the tree and ECO stages.
set_max_transition 70 -clock_path [all_clocks]

# SCAN ENABLE
# Repair skips a net under case analysis, and OpenSTA passes no clock through an ICG whose test
# enable is held at 1. The flow's sessions leave scan_en free, so its net is buffered and the
# shift paths are timed. The mode reports and sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]
