source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slew and load repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# supplies and constraints
global_connect
check_supplies
check_constraints

# placed timing
estimate_parasitics -placement
report_stage 3_4_resize

save_stage 3_4_resize
write_verilog $::env(RESULTS_DIR)/3_4_resize.v
