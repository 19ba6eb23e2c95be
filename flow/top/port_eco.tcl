source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/parasitics.tcl

set build $::env(TOP_BUILD)

# port buffers on the routed database
# Every signal port has a buffer between it and the logic. Repair put one at most ports; the input ports that still
# meet logic get one beside the port here. A buffer at every port from placement on cost the top 290 ps of routed
# setup (run r22), so only the missing ones are added, after the ECO.
read_db $build/8_eco.odb
foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc buffer_like {inst} {
    set master [$inst getMaster]
    expr {[string match BUF* [$master getName]] && ![$master isBlock]}
}

# the fence that holds a point, NULL where none does
proc fence_at {x y} {
    global block
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

# the router's settings of the first route; the edits come between the two halves of an incremental route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1
remove_fillers
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![buffer_like [$iterm getInst]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    # beside the port, moved onto the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell [get_lib_cells */BUFx2_ASAP7_75t_R] -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_out]
    set inst [$block findInst [get_full_name $buffer]]
    set fence [fence_at $x $y]
    if {$fence ne "NULL"} {
        $fence addInst $inst
    }
    lappend added $inst
    puts "port buffer [$inst getName] for [$bterm getName]"
}
puts "port buffers added: [llength $added]"

fence_logic_cells port_buffers
detailed_placement
check_placement
check_fences port_buffers

# The nets of the new buffers and of every cell that legalizing moved lose their wires and are routed again.
set touched $added
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] 1
        }
    }
}
puts "cells moved by legalizing: [expr {[llength $touched] - [llength $added]}], nets rerouted: [dict size $rerouted]"
global_route -end_incremental
detailed_route -output_drc $build/8_ports_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/8_ports.odb
write_def $build/8_ports.def
write_verilog $build/8_ports.v
extract_routed $build/8_ports.def $build/8_ports.spef
