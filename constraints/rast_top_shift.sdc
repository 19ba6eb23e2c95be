source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: clock gates held open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# tester ports on the apb clock
# Chain 7 holds the APB flops, so its scan ports are timed on that clock.
set_input_delay {*}$apb -max 3000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]

# tester ports on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 [get_ports {tri_valid tri_data* lane_credit* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {tri_valid tri_data* lane_credit* scan_en test_mode}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 [get_ports {tri_ready lane_valid* lane_data*}]
set_output_delay {*}$core -min 0 [get_ports {tri_ready lane_valid* lane_data*}]
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# asynchronous resets
# As in functional mode, each reset pin has no input delay and a bound of one core period to its synchronizers.
# With an input delay on the apb clock, apb_presetn's path to the core domain's synchronizer fell under the crossing
# bound below and missed it by 2.2 ns.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb and core crossings
# Chains keep to one clock domain, so no shift path crosses. The functional crossings stay bounded as in functional
# mode, because the tester runs both clocks from separate pins, and hold across the boundary has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
