set build $::env(TOP_BUILD)

read_db $build/6_cts.odb

# The top routes M2 to M7. M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# derate
# Over the tiles M7 carries only the column trunks, which are straight and change layer once for each tile, so
# the detailed router needs little of it held back. At 0.2 (about 23% after the router rounds each gcell down)
# a column's 673 trunks overfilled it, and the router pushed trunks into the pair channels, where
# their slew and delay doubled (run r19).
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1

# The router writes its overflow report only when some gcell overflows, so an old one is removed first and
# an empty one stands for none.
file delete -force $build/6_overflow.rpt
global_route -critical_nets_percentage 0 -congestion_iterations 100 -allow_congestion -verbose \
    -guide_file $build/6_route.guide -congestion_report_file $build/6_overflow.rpt

if {![file exists $build/6_overflow.rpt]} {
    close [open $build/6_overflow.rpt w]
}

write_db $build/6_route.odb
