source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 5_1_global_route.odb {ss ff}
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_detail_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# fill after routing, joined to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose

save_stage 5_2_detail
write_verilog $::env(RESULTS_DIR)/5_2_detail.v

# timing on extracted wires, the same at both corners since the kit has one set of rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_detail.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_2_detail.spef
}
report_stage 5_2_detail
