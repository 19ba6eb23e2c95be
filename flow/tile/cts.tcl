source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_4_resize.odb {ss ff}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock wires are priced as M5, where the trunk runs
# The kit's clock estimate takes 51 ohm/um, over twice what M5 has, and overbuilds the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)

# port delays count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# setup and hold repair
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_1_cts_clock.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_1_cts_clock.rpt
report_stage 4_1_cts

save_stage 4_1_cts
