source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: no shift, flops in normal operation
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates released and reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {tri_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 10 [get_ports {lane_valid* lane_data*}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# setup link, north edge
set_input_delay {*}$core -max 380 [get_ports {tri_valid tri_data*}]
set_input_delay {*}$core -min 0 [get_ports {tri_valid tri_data*}]
set_output_delay {*}$core -max 380 [get_ports tri_ready]
set_output_delay {*}$core -min 0 [get_ports tri_ready]

# shader lanes and credits, south edge
set_input_delay {*}$core -max 470 [get_ports lane_credit*]
set_input_delay {*}$core -min 0 [get_ports lane_credit*]
set_output_delay {*}$core -max 470 [get_ports {lane_valid* lane_data*}]
set_output_delay {*}$core -min 0 [get_ports {lane_valid* lane_data*}]

# apb, west edge
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test ports
# Chain 7 holds the APB flops, so its scan ports are timed on that clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 380 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 380 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 380 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# lockup latches
# A lockup latch passes chain data on the falling edge into a tile's scan input or to a scan output. With scan_en
# held at 0 no flop selects its scan input, so these paths carry no functional value. Shift mode times them. The
# latches exist from scan stitching on, so the netlists before it have none.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
    set_false_path -through $lockups
}

# asynchronous resets
# Each reset pin feeds a two-flop synchronizer in its own domain and has no input delay. The bound keeps the wire
# from the pin to the first stage within one core period, and hold has no meaning for an asynchronous edge.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb and core crossings
# The clocks are asynchronous. Every crossing goes through a request and acknowledge handshake with two-flop
# synchronizers, and the handshake holds the data still while it is sampled, so a path only needs to settle within
# one core period. Hold across the boundary has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
