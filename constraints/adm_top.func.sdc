# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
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
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {enq_valid* enq_data* rel_valid* rel_data*}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid* enq_data* rel_valid* rel_data*}]
set_output_delay {*}$core -max 600 [get_ports {dec_valid* dec_data* dec_ready*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_data* dec_ready*}]

# MANAGEMENT CLOCK PORTS
set management [at_mean_arrival mgmt_clk]
set_input_delay {*}$management -max 2000 [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready}]
set_input_delay {*}$management -min 0 [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready}]
set_output_delay {*}$management -max 2000 [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data* mgmt_out_last}]
set_output_delay {*}$management -min 0 [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data* mgmt_out_last}]

# SCAN PORTS
# Half a period of the chain's own clock, as in the slice. Chains 0 to 7 run on clk and chain 8 on
# mgmt_clk.
set_input_delay {*}$core -max 625 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$management -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$management -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[8]}]

# With scan_en low every scan flop takes its functional input, so nothing that enters a slice's
# scan_in is captured. Setup on the chain links is left to shift mode. Hold stays, since it is the
# same check at the shift period and the flow repairs hold in this mode only.
set_false_path -setup -to [get_pins {u_slice_*/scan_in[*]}]
# For the same reason scan_out carries no function here, and its setup is left to shift mode.
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous at the pins and enter plain two-flop synchronizers of their own clock,
# so the synchronized resets are registers and their loads are timed as register paths. The wire
# from each pin to its first flop is bounded by one period of that clock, and hold is not checked on
# a path whose source has no clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and mgmt_clk are asynchronous. Every path between them goes through the management FIFOs
# (Gray pointers into synchronizers, words held until the pointer says they are stable) or through
# the reset handshake synchronizers. Bounding each crossing to one period of the faster clock keeps
# the pointer bits within one cycle of each other. Hold between unrelated clocks has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
