source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/length_sizes.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/fences.tcl

set build $::env(TOP_BUILD)

# corners
# Setup is repaired at the slow corner and hold at the fast one, each with the tile's own view.
define_corners ss ff
read_db $build/5_stitch.odb
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $ff_libs {
    read_liberty -corner ff $lib
}
read_liberty -corner ss $::env(TILE_LIB)
read_liberty -corner ff $::env(TILE_FAST_LIB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

source $build/floorplan_sizes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_dbu 270
set site_dbu 54
set array_bottom [expr {round($array_y0 * $dbu)}]
set array_top [expr {round(($array_y0 + $array_height) * $dbu)}]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_tile"} {
        lappend tiles $inst
    }
}
set row_edges [lsort -integer -unique -decreasing [lmap inst $tiles {[$inst getBBox] yMin}]]

proc fence_of {x y} {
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

# Cells that this stage places by hand stand on the site grid, in the fence of the band that they lie in.
proc place_cell {inst x y} {
    global row_dbu site_dbu
    set x [expr {$x / $site_dbu * $site_dbu}]
    set y [expr {$y / $row_dbu * $row_dbu}]
    set fence [fence_of $x $y]
    if {$fence ne "NULL"} {
        $fence addInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_buffer {master name input x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_cell $buffer $x $y
    return $output
}

# The kept repeaters of placement are released for the move and kept again.
proc move_loads {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

proc center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# clock tree
# The trunk runs from the clk pin down the centre channel to the middle of the tile array. From there an H-tree
# reaches the sixteen tile clock pins: each node halves its pins along the longer side of their bounding box and
# stands at their centre. The tiles' pins face the pair channels, so every centre lies in a channel.
set tree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set repeat_distance [expr {60 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set band_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster rast_tile]} {
        lappend tile_pins $iterm
    } else {
        set fence [fence_of {*}[center [list $iterm]]]
        dict lappend band_pins [expr {$fence eq "NULL" ? "array" : [$fence getName]}] $iterm
    }
}
foreach band [dict keys $band_pins] {
    if {$band ni {north_band south_band}} {
        error "clk sinks outside the north and south bands: [llength [dict get $band_pins $band]] in $band"
    }
}

proc h_tree {name input pins} {
    global block tree_master
    lassign [center $pins] x y
    set output [add_buffer $tree_master $name $input [expr {$x - [$tree_master getWidth] / 2}] $y]
    if {[llength $pins] <= 2} {
        move_loads $pins $output
        return
    }
    set xs [lmap pin $pins {[$pin getBBox] xMin}]
    set ys [lmap pin $pins {[$pin getBBox] yMin}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? "xMin" : "yMin"}]
    set sorted [lsort -command [list apply {{axis a b} {expr {[[$a getBBox] $axis] - [[$b getBBox] $axis]}}} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    h_tree ${name}0 $output [lrange $sorted 0 $half-1]
    h_tree ${name}1 $output [lrange $sorted $half end]
}

# Repeaters stand on a straight line from the driver's place to the given point, no further apart than
# repeat_distance, and the last one drives the returned net.
proc repeat_line {name input x0 y0 x1 y1} {
    global block tree_master repeat_distance
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $repeat_distance)) - 1}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
        set net [add_buffer $tree_master ${name}_$i $net [expr {$x - [$tree_master getWidth] / 2}] $y]
    }
    return $net
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - $row_dbu}]
lassign [center $tile_pins] tree_x tree_y
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set root [add_buffer $tree_master clock_root $clock_net [expr {$port_x - [$tree_master getWidth] / 2}] $port_y]
set trunk [repeat_line clock_trunk $root $tree_x $port_y $tree_x $tree_y]
h_tree clock_tile_ $trunk $tile_pins

# band taps
# Each band has two taps at the centres of what they drive, one for its clock gates and one for its registers
# without a gate, and the tool builds the tree below each. They are timed apart so that each can be delayed on its
# own. The north taps are fed from the root, the south taps down the rest of the centre channel from the trunk's end.
set taps {}
foreach {band feed} [list north_band $root south_band $trunk] {
    set pins [dict get $band_pins $band]
    set gates [lmap pin $pins {expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}}]
    set registers [lmap pin $pins {expr {$pin in $gates ? [continue] : $pin}}]
    lassign [center $pins] x y
    set driver [[$feed getFirstOutput] getInst]
    lassign [$driver getLocation] feed_x feed_y
    set line [repeat_line ${band}_clock_feed $feed $feed_x $feed_y $x $y]
    foreach kind {gates registers} {
        lassign [center [set $kind]] x y
        set tap [add_buffer $tap_master ${band}_clock_$kind $line [expr {$x - [$tap_master getWidth] / 2}] $y]
        move_loads [set $kind] $tap
        dict set taps ${band}_$kind $tap
    }
}

# gated branches
# A net behind a clock gate gets its own tree only when it is named, so every gate's output is listed.
set tree_nets [dict values $taps]
lappend tree_nets [[$block findBTerm apb_pclk] getNet]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
        lappend gates $inst
    }
}
set hand_built {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|north_band_clock|south_band_clock|column_repeater|record_middle|record_edge)} [$inst getName]]} {
        lappend hand_built $inst [$inst getLocation]
    }
}
puts "hand-placed cells: [expr {[llength $hand_built] / 2}], tree nets: [llength $tree_nets]"

detailed_placement
set moved 0.0
foreach {inst location} $hand_built {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
puts [format "hand-placed cells: largest move %.2f um" $moved]

# A skew limit keeps the tool from spending skew on the data paths, which would undo the balance below.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20 -apply_ndr none

# Tree and repair buffers that land in a band join its fence, so that legalizing keeps them in place.
proc join_fences {} {
    global block
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set fence [fence_of {*}[$inst getLocation]]
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
    }
}
join_fences
fence_logic_cells clock_tree
detailed_placement

# balance
# The tool balances each named net alone, so the gates' trees and the taps of ungated registers arrive up to 110 ps
# apart. The registers that exchange data with the tiles must clock with the tile flops, at the tile pin's arrival
# plus the tile's own insertion (157 ps at SS, from its routed tree). Every gate, and each band's register tap, is
# delayed by buffers in front of its clock pin until its registers' mean arrival at SS meets that mark.
set tile_insertion 157.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the register clock pins behind a net, through the buffers of its tree
proc registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend found {*}[registers_behind [[[$iterm getInst] findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            lappend found [get_pins [pin_name $iterm]]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

set tile_arrival [mean_arrival [lmap iterm $tile_pins {get_pins [pin_name $iterm]}]]
set mark [expr {$tile_arrival + $tile_insertion}]
puts [format "tile pins: mean arrival %.1f ps, tile flops %.1f ps" $tile_arrival $mark]

# Trees of one net are balanced within a few ps, so sixteen of its pins stand for the mean.
proc sample {pins} {
    set step [expr {max(1, [llength $pins] / 16)}]
    set taken {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lappend taken [lindex $pins $i]
    }
    return $taken
}

set branches {}
foreach gate $gates {
    if {[[$gate getGroup] getName] ne "apb_band"} {
        dict set branches [$gate getName] [list [$gate findITerm CLK] [registers_behind [[$gate findITerm GCLK] getNet]]]
    }
}
foreach band {north_band south_band} {
    set tap [[[dict get $taps ${band}_registers] getFirstOutput] getInst]
    dict set branches [$tap getName] [list [$tap findITerm A] [registers_behind [dict get $taps ${band}_registers]]]
}

set delay_master [get_lib_cells */BUFx2_ASAP7_75t_R]
set delays 0
set balance {}
dict for {name branch} $branches {
    lassign $branch pad registers
    set pins [sample $registers]
    set before [mean_arrival $pins]
    set now $before
    lassign [[$pad getInst] getLocation] x y
    set kept [[$pad getInst] isDoNotTouch]
    [$pad getInst] setDoNotTouch 0
    while {$mark - $now > 10.0 && $delays < 2000} {
        insert_buffer -buffer_cell $delay_master -load_pins [get_pins [pin_name $pad]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay_$delays -net_name clock_delay_$delays
        incr delays
        set now [mean_arrival $pins]
    }
    [$pad getInst] setDoNotTouch $kept
    lappend balance [list $name [llength $registers] $before $now]
}
puts "clock delay buffers: $delays"
foreach row $balance {
    puts [format "  %-52s %5d registers  %6.1f -> %6.1f ps" {*}$row]
}
join_fences
fence_logic_cells clock_tree
detailed_placement

# repair with propagated clocks
# The constraints are read again now that the tree stands, so that the port delays count from the registers'
# mean arrival at each corner.
# The wires are estimated first, so that the reference registers of the port budgets are found on loaded nets.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
    if {[$inst getName] ne "" && [regexp {^clock_delay_} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -max_wire_length 180
join_fences
fence_logic_cells clock_tree
detailed_placement

# Setup repair only sizes and buffers here, as in the ECO. A rebuilt cone stands by its pins and joins no fence,
# so three of its logic cells were left in the pair channel beside the repair buffers that drive them (run
# r88). Every cell that the placement's setup repair rebuilt joined a band's fence (runs r96 to r98).
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_remap -skip_gate_cloning
join_fences
fence_logic_cells clock_tree
detailed_placement

# Hold is repaired here with a margin, on estimated wires, so that the routed ECO has little left to add. The
# ECO's reroute has cost 12 to 16 ps of hold (runs r19, r25).
# Nets kept from repair are opened to it for hold alone: records of the lower rows run straight from the tile to
# the packer's slots, which clock up to 75 ps after the tile flops, and missed hold at FF by 21 ps (run r31).
set before_hold [llength [$block getInsts]]
set kept_nets [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : ""}}] {}]
foreach net $kept_nets {
    $net setDoNotTouch 0
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 20 -skip_last_gasp
foreach net $kept_nets {
    $net setDoNotTouch 1
}
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
join_fences
fence_logic_cells clock_tree
detailed_placement

# test nets
# The repairs above time the functional mode, in which scan_en and test_mode are constant, and move the buffers
# of those nets without reading their wires: a BUFx2 of the test_mode net was left driving 36 fF (run r79). With
# the case analysis lifted, the test nets and every net that breaks a limit get one more slew and load repair, and
# the length repair buffers their sizes.
# The other nets are kept from this repair, since no setup repair follows it. Open to it on the whole design, it
# strung six small buffers on a tile's quad_early net, and the stage ended at -261.6 ps after its setup repair had
# reached -52.0 ps (run r95).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
            lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}
set open {}
foreach port {scan_en test_mode} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
        dict set open [$net getName] 1
    }
}
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
            foreach net [get_nets -of_objects $object] {
                dict set open [get_full_name $net] 1
            }
        }
    }
}
set closed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $open [$net getName]]} {
        $net setDoNotTouch 1
        lappend closed $net
    }
}
puts "test net repair: [dict size $open] nets open"
repair_design
foreach net $closed {
    $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
size_length_buffers 160 1
join_fences
fence_logic_cells clock_tree
detailed_placement
check_placement
check_fences clock_tree

write_db $build/6_cts.odb

# reports
estimate_parasitics -placement
set report [open $build/6_cts.rpt w]
puts $report [format "tile pins: mean arrival %.1f ps at SS, tile flops %.1f ps" $tile_arrival $mark]
puts $report "clock delay buffers: $delays, hold buffers: $hold_buffers"
foreach row $balance {
    puts $report [format "%-52s %5d registers  %6.1f -> %6.1f ps" {*}$row]
}
close $report
set report $build/6_cts.rpt
with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach scene {ss ff} {
        report_checks -path_delay max -scenes $scene -format end -group_path_count 3
        report_checks -path_delay min -scenes $scene -format end -group_path_count 3
    }
    report_clock_latency -include_internal_latency
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -scenes ff -fields {slew capacitance}
    report_checks -path_delay max -scenes ss -fields {slew capacitance}
}
set file [open $report a]
puts $file $text
close $file
puts [read [open $report]]
