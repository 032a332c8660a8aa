# Times in ps, capacitances in fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan shift: every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# PCLK PORTS
# The tester drives every port at 100 MHz. The synchronizers are bypassed in
# this mode, so each reset reaches its registers directly and takes the port
# budget of its own clock like any other input.
set pclk_inputs [get_ports -filter "direction == input" {apb_* scan_in[15] presetn}]
set pclk_outputs [get_ports -filter "direction == output" {apb_* scan_out[15]}]
set_input_delay {*}[at_mean_arrival pclk] -max 2000 $pclk_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $pclk_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 2000 $pclk_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $pclk_outputs

# CLK PORTS
set clk_inputs [get_ports -filter "direction == input" {rst_n req_* blk_* tex_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports -filter "direction == output" {req_* blk_* tex_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_outputs

# CROSSINGS
# The two clocks stay asynchronous in shift, and no chain crosses between them.
# Paths between them are bounded to one core period, with no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
