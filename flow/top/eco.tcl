source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl

set build $::env(TOP_BUILD)

# routed database with its extracted wires, setup at SS and hold at FF
define_corners ss ff
read_db $build/7_route.odb
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $ff_libs {
    read_liberty -corner ff $lib
}
read_liberty -corner ss $::env(TILE_LIB)
read_liberty -corner ff $::env(TILE_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach corner {ss ff} {
    read_spef -corner $corner $build/7_route.spef
}

set block [ord::get_db_block]

proc violations {} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" $setup $hold $electrical]
    expr {$setup < 0 || $hold < 0 || $electrical > 0}
}

if {[violations]} {
    remove_fillers
    repair_design
    repair_timing -setup -skip_last_gasp
    # The reroute below moves wires that the repair could only estimate: with a margin of 5 ps hold went from
    # +5.0 ps on the estimates to -7.0 ps on the rerouted wires (run r19). A margin of 15 ps took 3,035 hold
    # buffers instead of 456, and the reroute then left 50 shorts and spacing faults at the west pair channel's
    # mouth into the north band (run r24), so the margin stays at 5 ps.
    repair_timing -hold -hold_margin 5 -skip_last_gasp
    detailed_placement
    check_placement

    # The router goes over every signal net again, with the derates of the first route. An incremental route of
    # the repaired nets left the detailed router with 58,000 violations, while a whole route closes in minutes.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M7 0.1
    global_route -critical_nets_percentage 0 -congestion_iterations 100 -allow_congestion \
        -congestion_report_file $build/8_eco_overflow.rpt
    detailed_route -output_drc $build/8_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

write_db $build/8_eco.odb
write_def $build/8_eco.def
write_verilog $build/8_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef

# figures on the new wires
foreach corner {ss ff} {
    read_spef -corner $corner $build/8_eco.spef
}
violations
with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach scene {ss ff} {
        report_checks -path_delay max -scenes $scene -format end -group_path_count 5
        report_checks -path_delay min -scenes $scene -format end -group_path_count 5
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $build/8_eco.rpt w]
puts $file $text
close $file
