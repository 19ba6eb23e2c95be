source $::env(FLOW_DIR)/scripts/load.tcl
load_design 2_3_pdn.odb

# broadcast operands on the north edge, records on the south edge, control on the west edge
# The west edge faces the pair channel. Tiles in columns 0 and 2 are mirrored at the top, so their control pins
# face the same channel as their neighbours'.
set operands [lsearch -all -inline -not -exact [lmap port [get_ports win_*] {get_name $port}] win_active]
set records [lmap port [get_ports quad_*] {get_name $port}]
set controls [lmap port [get_ports {clk rst_n hold win_active tile_row* tile_col* scan_* test_mode}] {get_name $port}]
set_io_pin_constraint -pin_names $operands -region top:*
set_io_pin_constraint -pin_names $records -region bottom:*
set_io_pin_constraint -pin_names $controls -region left:*

place_pins -ver_layers $::env(IO_PLACER_V) -hor_layers $::env(IO_PLACER_H)

save_stage 2_4_pins
