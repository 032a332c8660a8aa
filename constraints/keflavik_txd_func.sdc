# Times in ps, capacitances in fF

# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan shift and the synchronizer bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Held at 0 so that the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# NORTH: REQUEST, MISS AND BLOCK STREAMS
set north_inputs [get_ports -filter "direction == input" {req_* blk_*}]
set north_outputs [get_ports -filter "direction == output" {req_* blk_*}]
set_input_delay {*}[at_mean_arrival clk] -max 375 $north_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival clk] -max 470 $north_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $north_outputs

# SOUTH: TEXELS
set south_inputs [get_ports -filter "direction == input" {tex_*}]
set south_outputs [get_ports -filter "direction == output" {tex_*}]
set_input_delay {*}[at_mean_arrival clk] -max 420 $south_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $south_inputs
set_output_delay {*}[at_mean_arrival clk] -max 420 $south_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $south_outputs

# EAST: APB
set east_inputs [get_ports -filter "direction == input" {apb_*}]
set east_outputs [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}[at_mean_arrival pclk] -max 4000 $east_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $east_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 4000 $east_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $east_outputs

# WEST: SCAN PORTS
# The scan ports carry nothing while scan_en is low. A zero input delay gives
# each scan input a launch clock, and every path through the scan ports is
# bounded to one core period with no hold check, so that all endpoints stay timed.
set scan_inputs_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival clk] 0 $scan_inputs_clk
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports {scan_in[15]}]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# WEST: RESETS
# Both resets are asynchronous to their clocks and enter two-flop synchronizers.
# The zero input delay only gives each reset a launch clock so that its paths
# are timed. They are bounded to one core period with no hold check.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# APB to core: profile and invalidate requests into synchronizers, and the
# profile value that they qualify. Bounded to one core period, no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: acknowledges and the core reset state into synchronizers, and the
# counter snapshot that the snapshot acknowledge qualifies. Same bound.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
