source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb {ss ff}
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# a quarter of every layer is held back for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# repair on the global routes, which follow the moved cells
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_global_route

save_stage 5_1_global_route
