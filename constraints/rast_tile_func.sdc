source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: no shift, clock gates and flops in normal operation
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gate test enables released
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# broadcast operands and active bit from the north band
set_input_delay {*}$outside -max 400 [get_ports win_*]
# the north band's window registers are clocked with the tile flops, so at least their fast clock-to-output arrives
set_input_delay {*}$outside -min 25 [get_ports win_*]

# hold tree from the south band
set_input_delay {*}$outside -max 450 [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]

# reset from the band register
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# straps
# The straps are tie cells beside the tile and never toggle. They are timed as if a register beside the tile drove
# them, 100 ps after the edge, so their paths need no exception and cost the quad offset logic nothing.
set_input_delay {*}$outside -max 100 [get_ports {tile_row* tile_col*}]
set_input_delay {*}$outside -min 0 [get_ports {tile_row* tile_col*}]

# test inputs, held by case analysis here but timed where the layout leaves them free
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]

# quad record to the pair-packer
set_output_delay {*}$outside -max 550 [get_ports {quad_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {quad_* scan_out*}]
