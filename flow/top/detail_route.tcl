source [file dirname [info script]]/parasitics.tcl

set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)

read_db $build/6_route.odb

# signals M2 to M7, clocks from M4, as in the global route
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $build/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill, joined to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/7_route.odb
write_def $build/7_route.def
write_verilog $build/7_route.v

extract_routed $build/7_route.def $build/7_route.spef
