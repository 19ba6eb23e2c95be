source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_2_scan_stitch.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 3_3_place
