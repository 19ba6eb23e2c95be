source $::env(FLOW_DIR)/scripts/load.tcl

# repair of the last violations on the routed database
# The detailed route's database and its extracted wires are timed at SS and FF. Where setup, hold, slew,
# capacitance or fanout fail, the repair resizes and buffers, the changed nets lose their wires and are routed
# again between the halves of an incremental route, and the fill is put back. Where nothing fails, the routed
# database stands as it is and the stage writes it under its final name.
# Hold counts as failing below the flow's margin, not below zero, because the sign-off's 5% derate takes about
# 6 ps more from a short port path than this session does.
set ::clock_tree_built 1
load_design 5_2_detail.odb {ss ff}
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_2_detail.spef
}

proc violations {} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
        $setup $hold $electrical]
    expr {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN) || $electrical > 0}
}

set block [ord::get_db_block]
if {[violations]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    remove_fillers
    set places {}
    set masters {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp
    detailed_placement
    check_placement

    # nets of new, resized or moved cells are routed again
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "eco: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_supplies
    check_placement -verbose
    save_stage 5_2_route
    write_verilog $::env(RESULTS_DIR)/5_2_route.v
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/5_2_route.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_2_route.spef
    }
    violations
} else {
    # The files are copied as they are, so that the layout's later stages see the same content. A copy keeps
    # the source's date, older than this stage's stamp, so the copies are dated now or make runs the stage again.
    puts "eco: nothing to repair"
    foreach suffix {odb def v spef} {
        file copy -force $::env(RESULTS_DIR)/5_2_detail.$suffix $::env(RESULTS_DIR)/5_2_route.$suffix
        file mtime $::env(RESULTS_DIR)/5_2_route.$suffix [clock seconds]
    }
}
report_stage 5_2_route
