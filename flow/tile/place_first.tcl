source $::env(FLOW_DIR)/scripts/load.tcl
load_design 2_4_pins.odb

# wire length only, to order the scan chains
global_placement -density $::env(PLACE_DENSITY)

save_stage 3_1_place_first
