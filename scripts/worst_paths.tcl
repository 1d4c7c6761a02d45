source [file dirname [info script]]/../flow/config.tcl
set corner $::env(PATHS_CORNER)

# SESSION
# As in sign-off, the parasitics are read before the SDC, so the port budgets take their reference
# registers on extracted wires.
read_db $::env(PATHS_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get $corner_process $corner] $vt_flavors] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PATHS
# The 20 worst endpoints of each path group: setup at the slow corner, hold at the fast one.
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end > $::env(PATHS_OUT)
