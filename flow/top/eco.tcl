source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/length_sizes.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/parasitics.tcl

set build $::env(TOP_BUILD)

# routed database with its extracted wires, setup at SS and hold at FF
define_corners ss ff
read_db $build/7_route.odb
foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $slvt_ff_libs] {
    read_liberty -corner ff $lib
}
read_liberty -corner ss $::env(TILE_LIB)
read_liberty -corner ff $::env(TILE_FAST_LIB)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach corner {ss ff} {
    read_spef -corner $corner $build/7_route.spef
}

# The constraints follow the wires, so that the port budgets count from registers found on loaded nets, as in
# sign-off. Read before them, they counted from a register that made the link register's hold 9.5 ps short.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Slew, capacitance and fanout are judged with scan_en and test_mode free. Under their case analysis this timer
# read 222 ps at a length repair buffer on the test_mode net where the sign-off read 371 ps (run r79).
proc electrical_count {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $count
}

# second reading of the limits
# OpenSTA reads the netlist and extraction of a stage in each mode, as the sign-off does, and names the pins over
# a limit. The repair below takes these pins too, so that no layout leaves this stage with a pin that it names.
set ::opensta_pins {}
set ::electrical_script [file dirname [info script]]/electrical.tcl
proc opensta_pins {stage} {
    global build
    set ::env(ELECTRICAL_STAGE) $stage
    set script $::electrical_script
    set jobs {}
    foreach mode {func shift} {
        lappend jobs "ELECTRICAL_MODE=$mode ELECTRICAL_SDC=constraints/rast_top_$mode.sdc sta -no_splash -exit $script > $build/logs/electrical_${stage}_$mode.log 2>&1 &"
    }
    exec sh -c "[join $jobs { }] wait"
    set pins {}
    foreach mode {func shift} {
        set log [read [open $build/logs/electrical_${stage}_$mode.log]]
        if {![regexp {electrical: (\d+) slew, capacitance and fanout violations} $log -> count]} {
            error "electrical: no reading of $stage in mode $mode, see $build/logs/electrical_${stage}_$mode.log"
        }
        foreach pin [split [string trim [read [open $build/${stage}_electrical_$mode.pins]]] \n] {
            if {$pin ne ""} {
                dict set pins $pin 1
            }
        }
        puts "opensta: $count violations in mode $mode"
    }
    set ::opensta_pins [dict keys $pins]
    puts "opensta: [llength $::opensta_pins] pins over a limit in $stage: [lrange $::opensta_pins 0 19]"
    return [llength $::opensta_pins]
}

# Setup and hold targets of the rounds
# With the router's parasitics this timer read up to 9.3 ps more setup than the sign-off (runs r113 and r118). On
# the sign-off's parasitics it read within 0.33 ps of the sign-off's setup on four routed tops (runs r104, r117,
# r118 and r122, measured in run r124), at most 0.12 ps above it, and hold at most 0.22 ps above the sign-off's, so
# a round ends only at 1 ps or more of both.
set ::slack_target 1.0
proc violations {} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    set electrical [electrical_count]
    puts [format "setup %.1f ps, hold %.1f ps (target %.1f ps), %d slew, capacitance and fanout violations, %d pins\
        over in OpenSTA" $setup $hold $::slack_target $electrical [llength $::opensta_pins]]
    expr {$setup < $::slack_target || $hold < $::slack_target || $electrical > 0 || [llength $::opensta_pins] > 0}
}
opensta_pins 7_route

# repeater sizes
# The hand-placed repeaters of the broadcast and the band crossings all start at the smallest size, and each one
# that misses the slew or slack bound below takes the next size, until none changes. At one size everywhere they
# drew 10.3 mW of the 34.9 mW at partial load (run r40), with their slack mostly over 200 ps. None grows past the
# size that the placement gave it, because it stays fixed where that size was legalized (run r50).
# Record repeaters keep their size. Records switch with the quads sent, which are the same at every load, so
# smaller ones lowered full load by 0.45 mW and partial load by 0.14 mW, which raises the partial share.
set ladder [lmap name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
# The reroute below moves the slack at a tile pin by up to 148 ps, and more where the drivers are small (runs r40
# and r51), so the slack bound holds that much in hand.
set repeater_slew 100
set repeater_slack 150
set repeaters {}
set released {}
foreach inst [$block getInsts] {
    if {[regexp {^(column_trunk_|broadcast_|enable_|crossing_)} [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        dict set released $inst [$inst getMaster]
        $inst setDoNotTouch 0
        $inst swapMaster [lindex $ladder 0]
    }
}
for {set pass 1} {1} {incr pass} {
    set raised 0
    foreach inst $repeaters {
        set output [get_pins [$inst getName]/Y]
        set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets -of_objects $output]] {
            get_property $pin slew_max}]]
        if {$slew > $repeater_slew || [get_property $output slack_max] < $repeater_slack} {
            set size [lsearch -exact $ladder [$inst getMaster]]
            if {$size < [lsearch -exact $ladder [dict get $released $inst]]} {
                $inst swapMaster [lindex $ladder [expr {$size + 1}]]
                incr raised
            }
        }
    }
    puts "repeater sizes, pass $pass: $raised raised"
    if {$raised == 0} {
        break
    }
}
# A resized cell keeps the centre of its placed footprint, which lies under its trunk. Left at its old origin, a
# small cell's pins stood up to four trunk pitches aside, and the global route overflowed 125 tracks, against 77
# with the cells centred (runs r51 and r52).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set resized 0
set sizes {}
foreach inst $repeaters {
    $inst setDoNotTouch 1
    dict incr sizes [[$inst getMaster] getName]
    set shift [expr {([[dict get $released $inst] getWidth] - [[$inst getMaster] getWidth]) / 2}]
    if {$shift > 0} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift / $site_width * $site_width}] $y
        $inst setPlacementStatus FIRM
        incr resized
    }
}
puts "repeater sizes: $resized of [llength $repeaters] changed; $sizes"
# On routed wires the bound leaves a quarter of the limit for the reroute and the sign-off's own extraction.
incr resized [size_length_buffers 240]

# The resized cells have pins of other shapes, so the repair's reroute also runs where nothing else is to be done.
# Further rounds repair on the extracted wires of the last reroute, which can move a path past the margins
# below: a packer slot's data ended at -36.8 ps after one round in a placement draw (run r70).
for {set round 1} {$round <= 3} {incr round} {
    puts "eco: round $round"
    if {[violations] || $resized > 0} {
        remove_fillers

        # Design repair runs only on real slew, capacitance or fanout violations. On routed nets it also buffers long
        # wires and wires over the tiles: it added 4,020 buffers with a length limit of 70 um (run r36) and 3,322 with
        # 180 um where no limit was broken (run r37), and the south band's top rows then overflowed in the reroute,
        # which did not converge.
        # Only the nets that break a limit are open to it, because on the whole design it also buffers routed wires
        # that break nothing: two slew violations brought 4,019 buffers and a reroute that did not converge (run r65).
        if {[electrical_count] > 0 || [llength $::opensta_pins] > 0} {
            unset_case_analysis [get_ports {scan_en test_mode}]
            with_output_to_variable text {
                report_check_types -max_slew -max_capacitance -max_fanout -violators
            }
            set violated {}
            foreach line [split $text \n] {
                if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
                    foreach net [get_nets -of_objects [get_pins $name]] {
                        dict set violated [get_full_name $net] 1
                    }
                }
            }
            set seen_here [dict keys $violated]
            foreach name $::opensta_pins {
                foreach net [get_nets -of_objects [get_pins $name]] {
                    dict set violated [get_full_name $net] 1
                }
            }
            puts "design repair on [dict size $violated] nets: [dict keys $violated]"
            set closed {}
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net isDoNotTouch] == [expr {![dict exists $violated [$net getName]]}]} {
                    continue
                }
                $net setDoNotTouch [expr {![$net isDoNotTouch]}]
                lappend closed $net
            }
            set open [llength [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? "" : $net}}] {}]]
            puts "design repair: $open nets open to it"
            repair_design
            foreach net $closed {
                $net setDoNotTouch [expr {![$net isDoNotTouch]}]
            }

            # A net that OpenSTA names and this timer does not gets a driver two sizes up, where it is a buffer.
            set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
            foreach name [dict keys $violated] {
                set net [$block findNet $name]
                if {$name in $seen_here || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
                    continue
                }
                set inst [$driver getInst]
                if {[regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> size flavor]
                    && [set step [lsearch -exact $ladder $size]] >= 0} {
                    set size [lindex $ladder [expr {min($step + 2, [llength $ladder] - 1)}]]
                    $inst setDoNotTouch 0
                    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
                    puts "opensta: $name driven by [$inst getName] as $size"
                } else {
                    puts "opensta: $name driven by [$inst getName] ([[$inst getMaster] getName]) left to the next round"
                }
            }
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        # Rebuilt cones and cloned gates would be new logic cells where the repair puts them, which can be a channel
        # (run r25), so setup repair only sizes and buffers. Its finish, which closes near misses, is kept: without
        # it the repair stopped at -28.1 ps after sizing 16 cells (run r37). The reroute below took 6.5 ps of the
        # 5 ps margin that the repair reached (run r38), so it aims at 12 ps.
        repair_timing -setup -setup_margin 12 -skip_remap -skip_gate_cloning
        # The reroute below moves wires that the repair could only estimate, which cost 12 to 16 ps of hold (runs
        # r19, r25), so the margin covers that. The clock tree stage repairs hold with a margin too, which leaves
        # few buffers to this stage: with a margin of 15 ps here alone, 3,035 buffers crowded the west pair
        # channel's mouth and the reroute left 50 faults (run r24).
        set kept_nets [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : ""}}] {}]
        foreach net $kept_nets {
            $net setDoNotTouch 0
        }
        repair_timing -hold -hold_margin 18 -skip_last_gasp
        foreach net $kept_nets {
            $net setDoNotTouch 1
        }
        fence_logic_cells eco
        detailed_placement
        check_placement
        check_fences eco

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
        filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
        global_connect
        check_placement -verbose
    } else {
        puts "eco: nothing to repair"
    }

    write_db $build/8_eco.odb
    write_def $build/8_eco.def
    write_verilog $build/8_eco.v
    extract_routed $build/8_eco.def $build/8_eco.spef

    # figures on the new wires
    foreach corner {ss ff} {
        read_spef -corner $corner $build/8_eco.spef
    }
    opensta_pins 8_eco
    set resized 0
    if {![violations]} {
        break
    }
}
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
