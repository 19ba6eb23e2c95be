set build $::env(TOP_BUILD)

read_db $build/5_place.odb

# The top routes M2 to M7. M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# derate
# The router rounds each gcell's track count down after the derate. M7 has under nine tracks in a gcell,
# so a nominal quarter removes a third of its tracks; 0.2 removes 23%, the nearest to a quarter.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.2

# The router writes its overflow report only when some gcell overflows, so an old one is removed first and
# an empty one stands for none.
file delete -force $build/6_overflow.rpt
global_route -critical_nets_percentage 0 -congestion_iterations 100 -allow_congestion -verbose \
    -guide_file $build/6_route.guide -congestion_report_file $build/6_overflow.rpt

if {![file exists $build/6_overflow.rpt]} {
    close [open $build/6_overflow.rpt w]
}

write_db $build/6_route.odb
