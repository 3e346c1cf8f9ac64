# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which is also used at the slow and fast corners,
# so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CASE ANALYSIS
# Every scan flop and clock gate is in shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# The tester drives and samples the chains with half the shift period on each side.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$management -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$management -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS
set_input_delay {*}$core -max 500 [get_ports {enq_valid* enq_data* rel_valid* rel_data*}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid* enq_data* rel_valid* rel_data*}]
set_output_delay {*}$core -max 600 [get_ports {dec_valid* dec_data* dec_ready*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_data* dec_ready*}]
set_input_delay {*}$management -max 2000 [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready}]
set_input_delay {*}$management -min 0 [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready}]
set_output_delay {*}$management -max 2000 [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data* mgmt_out_last}]
set_output_delay {*}$management -min 0 [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data* mgmt_out_last}]

# RESETS
# Both resets are asynchronous at the pins and enter plain two-flop synchronizers, which stay out of
# scan, so the resets hold still while the chains shift. The wire from each pin to its first flop
# is bounded by one shift period, and hold is not checked on a path whose source has no clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# CLOCK DOMAIN CROSSINGS
# The two shift clocks come from separate tester channels and are kept apart as in functional mode.
# Any remaining path between them is bounded by one shift period, and hold between them has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
