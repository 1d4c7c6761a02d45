# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# TEST MODE
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
# The scan flops' enables are held at 1 in place of scan_en, because OpenSTA passes no rising edge
# through an ICG whose test enable is held at 1. The clock gates' test enables stay free, so every
# chain link into or out of a gated register is timed.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# CORE_CLK: WEST SAMPLES
set samples [get_ports {smp_data0* smp_data1* smp_zone* smp_gate}]
set_input_delay {*}$core_outside -min 50 $samples
set_input_delay {*}$core_outside -max 2000 $samples

# CORE_CLK: EAST RECORDS
set_input_delay {*}$core_outside -min 50 [get_ports rec_ready]
set_input_delay {*}$core_outside -max 2000 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_data* rec_valid}]
set_output_delay {*}$core_outside -max 2000 [get_ports {rec_data* rec_valid}]

# CORE_CLK: RESET
set_input_delay {*}$core_outside -min 50 [get_ports core_rst_n]
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
# The core reset is asynchronous at the pin and enters only the reset synchronizer,
# so it is bounded to one shift period and its removal check is not timed.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# Asynchronous reset assertion, see the bound above.
set_false_path -hold -from [get_ports core_rst_n]

# APB_PCLK: SOUTH APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -min 50 $apb_inputs
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs

# APB_PCLK: RESET
set_input_delay {*}$apb_outside -min 50 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -max 2000 [get_ports apb_presetn]
# The APB reset is asynchronous at the pin and enters only the reset synchronizer,
# so it is bounded to one shift period and its removal check is not timed.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
# Asynchronous reset assertion, see the bound above.
set_false_path -hold -from [get_ports apb_presetn]

# SOUTH SCAN PORTS
# Chains 0 to 7 shift on core_clk and chain 8 on apb_pclk. The enable reaches both domains.
set_input_delay {*}$core_outside -min 50 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$apb_outside -min 50 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 50 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[8]}]

# CROSSINGS
# The APB request and acknowledge cross through two-flop synchronizers, and the address and data
# are held while the request is high. Each crossing is bounded to one period of its destination.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The acknowledge and the read data back to the APB side, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
