source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)

read_db $build/5_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# Without the tile's timing view, paths into and out of the tiles end unconstrained and only top paths count.
if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# With ideal clocks the timer takes the tile's own insertion, the clock tree arcs of its view (about 150 ps at SS),
# off the tile's clock pin, so the tile flops and the top's registers clock together. The tree is to balance the
# registers that exchange data with the tiles to the tile flops, so no latency is set before it is built.
estimate_parasitics -placement

set report $build/5_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [read [open $report]]
