source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/length_sizes.tcl
source [file dirname [info script]]/fences.tcl

set build $::env(TOP_BUILD)

read_db $build/4_scan.odb
foreach lib $slow_libs {
    read_liberty $lib
}
if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

source $build/floorplan_sizes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# broadcast trunks
# Each operand bit of a column head feeds one trunk buffer at the foot of the north band above its column's pins.
# A trunk runs straight down on M7 over the tiles and gets a repeater in every row channel that it crosses, right
# above the next row's pins, so that no span is longer than one tile and one channel. The dense trunks load each
# span with about 28 fF, so trunk buffers and repeaters are of the strongest size that fits the channel rows.
# All of these cells stand in rows of their own, so that legalizing moves none of them off its wire.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_R]
set north [$block findGroup north_band]
set band_foot [expr {round(($array_y0 + $array_height) * $dbu) + 540}]
set row_dbu 270
set site_dbu 54
set channel_dbu [expr {round($channel * $dbu)}]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_tile"} {
        lappend tiles $inst
    }
}
set column_edges [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set row_edges [lsort -integer -unique -decreasing [lmap inst $tiles {[$inst getBBox] yMin}]]
set tile_dbu [expr {round($tile_width * $dbu)}]
set tile_height_dbu [expr {round($tile_height * $dbu)}]

set operands [llength [lsearch -all -inline -not [lmap mterm [[$db findMaster rast_tile] getMTerms] {
    expr {[string match win_* [$mterm getName]] ? [$mterm getName] : ""}}] {}]]
set operands [expr {$operands - 1}]
set trunk_rows [expr {int(ceil(1.3 * $operands * [$trunk_master getWidth] / ($tile_width * $dbu)))}]
set repeater_rows [expr {int(ceil(1.3 * $operands * [$repeater_master getWidth] / ($tile_width * $dbu)))}]

# spread of the hot rows
# At peak load a rail between two straps carries the current of the cells on the two rows beside it, through a
# one-cut stack at each strap, so its drop falls with the cells' density across rows. The cells that switch with
# every window therefore take every second row, so that no rail feeds two of their rows: trunk buffers, channel
# repeaters and column heads at 77% of a row, feed buffers and roots at 38%.
set row_step 2
set trunk_span [expr {$trunk_rows * $row_step}]

proc hand_place {name master group input output x y} {
    global block site_dbu
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    $inst setLocation [expr {$x / $site_dbu * $site_dbu}] $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The chain down one column: the driver feeds the first row's pin and a repeater in the channel above the next row,
# and so on down to the last row that has a pin, with a repeater in every channel on the way. The repeaters start
# four rows above the tile, because the rail two rows above it has no via stack to the straps of its net.
set kept {}
set repeaters 0
proc column_chain {prefix driver_net iterms slot rows step} {
    global block repeater_master row_edges tile_height_dbu row_dbu kept repeaters
    set by_row {}
    foreach iterm $iterms {
        dict set by_row [lsearch -exact $row_edges [[[$iterm getInst] getBBox] yMin]] $iterm
    }
    set net $driver_net
    set x [pin_x [dict get $by_row [lindex [lsort -integer [dict keys $by_row]] 0]]]
    for {set row 0} {$row <= [tcl::mathfunc::max {*}[dict keys $by_row]]} {incr row} {
        if {$row > 0} {
            set y [expr {[lindex $row_edges $row] + $tile_height_dbu + 1080 + ($slot % $rows) * $step * $row_dbu}]
            set next [odb::dbNet_create $block ${prefix}_${row}]
            lappend kept $next
            set width [$repeater_master getWidth]
            hand_place ${prefix}_repeater_$row $repeater_master NULL $net $next [expr {$x - $width / 2}] $y
            incr repeaters
            set net $next
        }
        if {[dict exists $by_row $row]} {
            set iterm [dict get $by_row $row]
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# column heads
# Each head flop stands over its trunk buffer, in every second row above the band's crossings, and its clock gate
# in a free row in the middle of them. The head flop drives its trunk through the register's output inverter, which
# placement puts between the two.
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set head_base [expr {$trunk_span + 12}]
set head_rows [expr {int(ceil(1.3 * $operands * $flop_width / ($tile_width * $dbu)))}]
set head_span [expr {$head_rows * $row_step}]
set heads {}
set head_columns {}
set head_gates {}
proc head_flop {net} {
    for {set level 0} {$level < 3} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match u_issue.g_column* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return NULL
        }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# Every net of operand pins gets its trunks, one for each column that it reaches. Run r27 gave each column its own
# register, which reaches one column, and this loop, which then took only nets of two columns, built no trunk:
# repair buffered those nets instead, for 9.9 mW more at partial load.
set trunks 0
set column_slots {}
set feeds {}
set missing_heads 0
foreach net [$block getNets] {
    set columns {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "rast_tile" && [string match win_* $pin] && $pin ne "win_active"} {
            dict lappend columns [[$inst getBBox] xMin] $iterm
        }
    }
    if {[dict size $columns] == 0} {
        continue
    }
    set flop [head_flop $net]
    if {$flop eq "NULL" || [dict size $columns] > 1} {
        incr missing_heads
        lappend feeds $net
    } else {
        lappend kept $net
    }
    dict for {column iterms} $columns {
        set name column_trunk_$trunks
        set trunk [odb::dbNet_create $block ${name}_out]
        lappend kept $trunk
        set pin [pin_x [lindex $iterms 0]]
        dict incr column_slots $column
        set slot [dict get $column_slots $column]
        hand_place $name $trunk_master $north $net $trunk [expr {$pin - [$trunk_master getWidth] / 2}] \
            [expr {$band_foot + ($slot % $trunk_rows) * $row_step * $row_dbu}]
        column_chain column_trunk_$trunks $trunk $iterms $slot $repeater_rows $row_step
        if {$flop ne "NULL" && [dict size $columns] == 1} {
            $flop setLocation [expr {($pin - $flop_width / 2) / $site_dbu * $site_dbu}] \
                [expr {$band_foot + ($head_base + ($slot % $head_rows) * $row_step) * $row_dbu}]
            $flop setPlacementStatus FIRM
            lappend heads $flop
            dict set head_columns $flop [lsearch -exact $column_edges $column]
            set gate [[[$flop findITerm CLK] getNet] getFirstOutput]
            if {$gate ne "NULL"} {
                dict set head_gates [[$gate getInst] getName] [list [$gate getInst] $column]
            }
        }
        incr trunks
    }
}
if {$missing_heads > 0} {
    puts "broadcast: $missing_heads operand nets without a column head, fed through the band"
}
dict for {name gate} $head_gates {
    lassign $gate inst column
    set x [expr {($column + $tile_dbu / 2 - [[$inst getMaster] getWidth] / 2) / $site_dbu * $site_dbu}]
    $inst setLocation $x [expr {$band_foot + ($head_base + $head_span / 2 + 1) * $row_dbu}]
    $inst setPlacementStatus FIRM
    lappend heads $inst
}
puts "column heads: [llength $heads] cells in $head_rows rows over $head_span, [dict size $head_gates] clock gates"

# walker feeds
# The walker's operands reach the heads along the band. Each bit gets a feed buffer beside its head flop in every
# column and a root between the two inner columns, which the walker's net drives. The root drives the inner feed
# buffers, and each of these drives its own head and the outer column's feed buffer beside it, so that no span is
# longer than a column pitch. With BUFx4f the inner buffers left up to 358 ps of slew at the outer ones after the
# ECO's reroute in a placement draw (run r74), so every feed buffer is a BUFx6f. The root's output net is named
# apart from the root, since a net and an instance of one name stop the sign-off's gate-level netlist reader.
set feed_master [$db findMaster BUFx6f_ASAP7_75t_R]
set tap_rows [expr {int(ceil(1.3 * $operands * [$feed_master getWidth] / ($tile_width * $dbu)))}]
set tap_rows [expr {2 * $tap_rows}]
set tap_base [expr {$head_base + $head_span}]
set root_base [expr {$tap_base + $tap_rows * $row_step}]
set by_source {}
dict for {flop column} $head_columns {
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    dict lappend by_source [[$data getNet] getName] [list $column $data]
}
set feed_count 0
set tap_slots {}
set root_slot 0
dict for {source entries} $by_source {
    set net [$block findNet $source]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set by_column {}
    foreach entry $entries {
        lassign $entry column data
        dict lappend by_column $column $data
    }
    set name walker_feed_$feed_count
    set root_net [odb::dbNet_create $block ${name}_inner]
    lappend kept $root_net
    set taps {}
    foreach column [lsort -integer [dict keys $by_column]] {
        set pins [dict get $by_column $column]
        set tap_net [odb::dbNet_create $block ${name}_$column]
        lappend kept $tap_net
        foreach data $pins {
            $data disconnect
            $data connect $tap_net
        }
        dict incr tap_slots $column
        set x [lindex [[[lindex $pins 0] getInst] getLocation] 0]
        set y [expr {$band_foot + ($tap_base + ([dict get $tap_slots $column] % $tap_rows) * $row_step) * $row_dbu}]
        set tap [odb::dbInst_create $block $feed_master ${name}_tap_$column]
        $north addInst $tap
        [$tap findITerm Y] connect $tap_net
        $tap setLocation [expr {$x / $site_dbu * $site_dbu}] $y
        $tap setPlacementStatus FIRM
        lappend heads $tap
        dict set taps $column $tap
    }
    set inner [lmap column {1 2} {expr {[dict exists $taps $column] ? [dict get $taps $column] : [continue]}}]
    if {[llength $inner] == 0} {
        set inner [dict values $taps]
    }
    dict for {column tap} $taps {
        if {$tap in $inner} {
            [$tap findITerm A] connect $root_net
        } else {
            set neighbour [expr {$column == 0 ? 1 : 2}]
            if {[dict exists $taps $neighbour]} {
                [$tap findITerm A] connect [[[dict get $taps $neighbour] findITerm Y] getNet]
            } else {
                [$tap findITerm A] connect $root_net
            }
        }
    }

    # A root anywhere between its two inner feed buffers drives the same wire, so the roots are spread over nine
    # places up to 28 um either side of the middle. At the middle alone their rows drew 1 mW in 60 um.
    set xs [lmap tap $inner {lindex [$tap getLocation] 0}]
    set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2}]
    set offset [expr {max(-$reach, min($reach, (($root_slot / $tap_rows) % 9 - 4) * 7 * $dbu))}]
    set root [odb::dbInst_create $block $feed_master ${name}_root]
    $north addInst $root
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {($middle + $offset) / $site_dbu * $site_dbu}] \
        [expr {$band_foot + ($root_base + ($root_slot % $tap_rows) * $row_step) * $row_dbu}]
    $root setPlacementStatus FIRM
    lappend heads $root
    incr root_slot
    incr feed_count
}
puts "broadcast: $trunks column trunks in $trunk_rows rows, $repeaters channel repeaters"
puts "walker feeds: $feed_count bits, feed buffers and roots in $tap_rows rows each"

# tile enables
# Each tile's win_active bit gets a buffer at the band's foot above its column and a repeater in each row channel on
# the way down, in rows above the trunk repeaters.
set enables 0
foreach inst $tiles {
    set iterm [$inst findITerm win_active]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend feeds $net
    set name enable_trunk_$enables
    set trunk [odb::dbNet_create $block ${name}_out]
    lappend kept $trunk
    set x [expr {[pin_x $iterm] - [$trunk_master getWidth] / 2}]
    set row [lsearch -exact $row_edges [[$inst getBBox] yMin]]
    hand_place $name $trunk_master $north $net $trunk $x [expr {$band_foot + ($trunk_span + 1 + $row) * $row_dbu}]
    column_chain $name $trunk [list $iterm] [expr {$repeater_rows * $row_step + 1 + $row}] 1000 1
    incr enables
}
puts "tile enables: $enables trunks"

# record repeaters
# Over the tiles only M7 is free, and the column trunks take it. Records of the upper two tile rows leave
# sideways through a repeater in a gap beside the tile's south edge. The outer columns' records go to their
# strip. An inner column sends the records of the two thirds of its edge nearer its pair channel there and
# the rest to the centre channel, which takes them from both inner columns. The quad_early bits feed the hold
# and go straight, since the detour would cost them a third of the period.
set strip_dbu [expr {round($strip * $dbu)}]
set gaps [list [list [expr {[lindex $column_edges 0] - $strip_dbu}] [lindex $column_edges 0]]]
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
    lappend gaps [list [expr {$left + $tile_dbu}] $right]
}
lappend gaps [list [expr {[lindex $column_edges end] + $tile_dbu}] [expr {[lindex $column_edges end] + $tile_dbu + $strip_dbu}]]

set pair_share [expr {2.0 / 3.0}]
set repeaters {}
foreach inst $tiles {
    set box [$inst getBBox]
    set row [lsearch -exact $row_edges [$box yMin]]
    if {$row > [llength $row_edges] - 3} {
        continue
    }
    set column [lsearch -exact $column_edges [$box xMin]]
    if {$column % 2 == 0} {
        set split [expr {[$box xMin] + round((1.0 - $pair_share) * ([$box xMax] - [$box xMin]))}]
    } else {
        set split [expr {[$box xMin] + round($pair_share * ([$box xMax] - [$box xMin]))}]
    }
    foreach iterm [$inst getITerms] {
        if {![string match quad_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$column == 0} {
            set gap 0
        } elseif {$column == [llength $column_edges] - 1} {
            set gap [llength $column_edges]
        } else {
            set gap [expr {[[$iterm getBBox] xMin] < $split ? $column : $column + 1}]
        }
        dict lappend repeaters $gap,[$box yMin] $iterm
    }
}

# Each record gets two repeaters, one beside the tile and one in the south band below the same gap, so that the
# record follows the gap. Repeaters beside a tile spread over the row channel's height and the gap's width, since
# their inputs arrive sideways. Those below a gap spread over five times its width, in every second row at half of
# the row, so that the west strip's records do not pack the band's rails at peak load. Stacked inside a channel's
# foot, their inputs and outputs crossed the same channel and overflowed it.
# The repeaters below the gaps join the south band's fence. The legalizer keeps cells of no fence out of it, and
# repair gives each new buffer its driver's fence, so outside it these repeaters and every buffer behind them on the
# way to the pair-packers were pushed up into the channels and strips.
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set margin 500
set array_bottom [expr {round($array_y0 * $dbu)}]
proc repeater {name input output x y} {
    global block buffer_master array_bottom
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {$y < $array_bottom} {
        [$block findGroup south_band] addInst $buffer
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    return [[$buffer getMaster] getWidth]
}

# A record of the top row crosses two more row channels in its gap on the way down, and one of the second row
# crosses one. Each crossing gets a repeater too, in the same box as the repeaters of the tiles beside it, so that
# no span in a gap is longer than a tile and a channel. Without them 224 record wires broke the slew limit at SS
# (run r31).
set low_rows 6
set boxes {}
dict for {key iterms} $repeaters {
    lassign [split $key ,] gap edge
    set row [lsearch -exact $row_edges $edge]
    for {set k $row} {$k <= [llength $row_edges] - 2} {incr k} {
        dict incr boxes $gap,[lindex $row_edges $k] [llength $iterms]
    }
}
set cursors {}
dict for {box total} $boxes {
    lassign [split $box ,] gap edge
    lassign [lindex $gaps $gap] x0 x1
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set y_top [expr {$edge - $margin - $row_dbu}]
    set y_low [expr {$edge - $channel_dbu + $margin}]
    set per_column [expr {($y_top - $y_low) / $row_dbu + 1}]
    set columns [expr {($total + $per_column - 1) / $per_column}]
    set x_step [expr {max(1, ($x1 - $x0) / $columns)}]
    dict set cursors $box [list $x0 $y_top $x_step $y_top $y_low]
}
proc next_slot {box} {
    global cursors row_dbu
    lassign [dict get $cursors $box] x y x_step y_top y_low
    set slot [list $x $y]
    set y [expr {$y - $row_dbu}]
    if {$y < $y_low} {
        set y $y_top
        set x [expr {$x + $x_step}]
    }
    dict set cursors $box [list $x $y $x_step $y_top $y_low]
    return $slot
}

set count 0
set crossings 0
set bottom_slots {}
dict for {key iterms} $repeaters {
    lassign [split $key ,] gap edge
    set row [lsearch -exact $row_edges $edge]
    lassign [lindex $gaps $gap] x0 x1
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set far_x0 [expr {max(round($core_margin * $dbu), $x0 - 2 * ($x1 - $x0)) / 54 * 54}]
    set far_x1 [expr {min(round(($die_width - $core_margin) * $dbu) - $margin, $x1 + 2 * ($x1 - $x0))}]
    if {![dict exists $bottom_slots $gap]} {
        dict set bottom_slots $gap [list $far_x0 [expr {$array_bottom - (3 + 2 * $low_rows) * $row_dbu}]]
    }
    foreach iterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms] {
        set net [$iterm getNet]
        set first [odb::dbNet_create $block record_tile_$count]
        set second [odb::dbNet_create $block record_mid_$count]
        lappend kept $second
        $iterm disconnect
        $iterm connect $first
        set width [repeater record_near_$count $first $second {*}[next_slot $gap,$edge]]
        for {set k [expr {$row + 1}]} {$k <= [llength $row_edges] - 2} {incr k} {
            set hop [odb::dbNet_create $block record_hop_${count}_$k]
            lappend kept $hop
            repeater record_cross_${count}_$k $second $hop {*}[next_slot $gap,[lindex $row_edges $k]]
            set second $hop
            incr crossings
        }
        lassign [dict get $bottom_slots $gap] bottom_x bottom_y
        repeater record_far_$count $second $net $bottom_x $bottom_y
        set bottom_x [expr {$bottom_x + 2 * $width + 54}]
        if {$bottom_x + $width > $far_x1} {
            set bottom_x $far_x0
            set bottom_y [expr {$bottom_y - 2 * $row_dbu}]
        }
        dict set bottom_slots $gap [list $bottom_x $bottom_y]
        incr count
    }
}

# Records of the two lower rows run straight down to the south band, where each gets a repeater below its pin, in
# rows under the array's edge. Left to repair as nets of the tile's pins, they drove the pair-packers' selects from
# the tile's weak outputs and broke the slew limit on 1,446 pins (run r31).
set low 0
foreach inst $tiles {
    set row [lsearch -exact $row_edges [[$inst getBBox] yMin]]
    if {$row < [llength $row_edges] - 2} {
        continue
    }
    set slot 0
    foreach iterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$inst getITerms]] {
        if {![string match quad_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set first [odb::dbNet_create $block record_low_${low}_in]
        $iterm disconnect
        $iterm connect $first
        set x [expr {[pin_x $iterm] - [$buffer_master getWidth] / 2}]
        set y [expr {$array_bottom - (1 + ([llength $row_edges] - 1 - $row) * $low_rows + $slot % $low_rows) * $row_dbu}]
        repeater record_low_$low $first $net [expr {$x / 54 * 54}] $y
        incr slot
        incr low
    }
}
puts "record repeaters: $count beside the tiles, $crossings at crossings, $low below the lower rows"

# band crossings
# A net from one band to the other crosses the array in one cycle. Left to repair, its buffers took the fence of
# their driver and were pulled back into its band, so the wire went down a channel, up again and down once more
# (run r35). Each such net gets a trunk of its own down a tile column: a repeater in its band's edge rows, one in
# every row channel, and one in the other band's edge rows, which drives the loads there. The trunks are built
# before placement, so that placement buffers none of these nets, and moved over the column nearest the middle of
# their ends once placement has put those ends.
proc band_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    expr {[$group getName] eq "south_band" ? "south" : "north"}
}
set south [$block findGroup south_band]
set band_crossings {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set from [band_of [$driver getInst]]
    if {$from eq ""} {
        continue
    }
    set far {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            set clocked 1
        }
        set band [band_of [$iterm getInst]]
        if {$band ne "" && $band ne $from} {
            lappend far $iterm
        }
    }
    if {$clocked || [llength $far] == 0} {
        continue
    }
    set groups [list $north]
    for {set row 1} {$row < [llength $row_edges]} {incr row} {
        lappend groups NULL
    }
    lappend groups $south
    if {$from eq "south"} {
        set groups [lreverse $groups]
    }
    foreach iterm $far {
        $iterm disconnect
    }
    set index [llength $band_crossings]
    set input $net
    set chain {}
    foreach group $groups {
        set name crossing_${index}_[llength $chain]
        set output [odb::dbNet_create $block ${name}_out]
        if {[llength $chain] < [llength $groups] - 1} {
            lappend kept $output
        }
        set inst [hand_place $name $trunk_master $group $input $output [lindex $column_edges 0] $band_foot]
        $inst setPlacementStatus PLACED
        lappend chain $inst
        set input $output
    }
    foreach iterm $far {
        $iterm connect $input
    }
    lappend band_crossings [list $from $chain]
}
puts "band crossings: [llength $band_crossings]"

# The tile's timing view is loaded, but the record nets keep the short hop to their own repeater. Left open to
# repair, they were buffered against the view's pin limits into the row channels, which then overflowed, and the
# timing-driven placement's own buffering sent them across the die and back (run r34). Of the nets at the tile
# pins, only the hold, reset, early and valid bits, which have no repeaters placed by hand, are repaired.
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match quad_data* [[$iterm getMTerm] getName]]} {
            $net setDoNotTouch 1
        }
    }
}

foreach net $kept {
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[regexp {^(record_|column_trunk_|broadcast_|enable_|crossing_|walker_feed_)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect

# scan enable split
# Repaired as one net from its port, which lies in no fence, scan_en had its buffers kept out of the bands and
# put into the channels and strips. The net is split first into one for each band, whose driver joins that band's
# fence, and one for each pair's tiles, so that repair buffers each band's part inside the band.
set enable_master [$db findMaster BUFx12f_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set parts {}
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        set part [expr {$x < [lindex $column_edges 2] ? "west_tiles" : "east_tiles"}]
    } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "south_band"} {
        set part south
    } else {
        set part north
    }
    dict lappend parts $part $iterm
}
dict for {part iterms} $parts {
    set name scan_enable_$part
    set driver [odb::dbInst_create $block $enable_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$driver findITerm A] connect $scan_enable
    [$driver findITerm Y] connect $net
    if {$part in {north south}} {
        [$block findGroup ${part}_band] addInst $driver
    }
    $driver setDoNotTouch 1
    puts "scan enable $part: [llength $iterms] loads"
}

# The feeds to the enable trunks are kept from the placement's own buffering, which put strings of the smallest
# buffers on them (up to 110 ps a stage, run r36), and are buffered by hand once their registers stand.
foreach net $feeds {
    $net setDoNotTouch 1
}

# global placement
# Band cells stay in their fences. Tiles are fixed. Nets are weighted by timing, which kept the bands' control
# paths together: routed TNS -2.3 ns against -16.5 ns on the same netlist (runs r34, r33).
# PLACE_SEED draws another placement of the same netlist, to see how far the result moves between draws.
set draw [expr {[info exists ::env(PLACE_SEED)] ? [list -random_seed $::env(PLACE_SEED)] : {}}]
global_placement -routability_driven -timing_driven -density 0.6 {*}$draw

# feeds through the band
# Once the win_active flops stand, the way from each to its trunk buffer gets a repeater every 60 um, and a net
# with loads in several columns a branch buffer between them. Left to repair, the pair registers' feeds were
# buffered with the smallest buffers, up to 2.7 ps/um (run r25).
set feed_step 60000
set core_y0 [expr {round($core_margin * $dbu)}]
set branches 0
set feed_repeaters 0
set kept_feeds {}
foreach net $feeds {
    $net setDoNotTouch 0
}
foreach net $feeds {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set y [expr {$core_y0 + round(($driver_y - $core_y0) / double($row_dbu)) * $row_dbu}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set feet [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set target [expr {min(max($driver_x, [tcl::mathfunc::min {*}$feet]), [tcl::mathfunc::max {*}$feet])}]
    set step [expr {$target > $driver_x ? $feed_step : -$feed_step}]
    set stops {}
    for {set x [expr {$driver_x + $step}]} {abs($target - $x) > $feed_step / 4 && ($target - $x) * $step > 0} {incr x $step} {
        lappend stops $x
    }
    if {[llength $loads] > 1} {
        lappend stops $target
    }
    if {[llength $stops] == 0} {
        continue
    }
    foreach iterm $loads {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    set input $net
    foreach x $stops {
        set name [expr {$x == $target && [llength $loads] > 1 ? "broadcast_branch_$branches" : "broadcast_feed_$feed_repeaters"}]
        set output [odb::dbNet_create $block ${name}_out]
        lappend kept_feeds $output
        set inst [hand_place $name $trunk_master $north $input $output $x $y]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        if {[string match broadcast_branch_* $name]} {
            incr branches
        } else {
            incr feed_repeaters
        }
        set input $output
    }
    foreach iterm $loads {
        $iterm connect $input
        [$iterm getInst] setDoNotTouch 1
    }
}
foreach net $kept_feeds {
    $net setDoNotTouch 1
}
puts "band feeds: $branches branch buffers, $feed_repeaters repeaters"

# The trunks of the band crossings take the column nearest the middle of their two ends, in rows and slots of
# their own in the channels and the bands' edge rows. Their slots start at the column's edge nearer the middle of
# the die, because the records of the outer columns cross the row channels to the strips at the outer edges.
set column_centres [lmap edge $column_edges {expr {$edge + $tile_dbu / 2}}]
set crossing_slots {}
foreach crossing $band_crossings {
    lassign $crossing from chain
    set ends [list [lindex [[lindex $chain 0] getLocation] 0] [lindex [[lindex $chain end] getLocation] 0]]
    set middle [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
    set column 0
    for {set index 1} {$index < [llength $column_centres]} {incr index} {
        if {abs([lindex $column_centres $index] - $middle) < abs([lindex $column_centres $column] - $middle)} {
            set column $index
        }
    }
    dict incr crossing_slots $column
    set slot [dict get $crossing_slots $column]
    if {$column < [llength $column_edges] / 2} {
        set x [expr {[lindex $column_edges $column] + $tile_dbu - 2000 - [$trunk_master getWidth] - ($slot % 50) * 1134}]
    } else {
        set x [expr {[lindex $column_edges $column] + 2000 + ($slot % 50) * 1134}]
    }
    set x [expr {$x / $site_dbu * $site_dbu}]
    set lane [expr {$slot / 50}]
    set ys [list [expr {$band_foot + ($trunk_span + 8 + $lane) * $row_dbu}]]
    for {set row 1} {$row < [llength $row_edges]} {incr row} {
        lappend ys [expr {[lindex $row_edges $row] + $tile_height_dbu + 1080 + ($repeater_rows * $row_step + 5 + $lane) * \
            $row_dbu}]
    }
    lappend ys [expr {$array_bottom - (3 + 2 * $low_rows + 8 + $lane) * $row_dbu}]
    if {$from eq "south"} {
        set ys [lreverse $ys]
    }
    foreach inst $chain y $ys {
        $inst setLocation $x $y
    }
}
dict for {column count} $crossing_slots {
    puts "band crossings over column $column: $count"
}


# Trunk and record repeaters are legalized once, with little around them, and then stay where they are.
set moved 0.0
set hand_placed {}
foreach inst $heads {
    set head([$inst getName]) 1
}
foreach inst [$block getInsts] {
    if {[regexp {^(record_|column_trunk_|broadcast_|enable_|crossing_|walker_feed_)} [$inst getName]] ||
        [info exists head([$inst getName])]} {
        $inst setPlacementStatus PLACED
        lappend hand_placed $inst [$inst getLocation]
    }
}
detailed_placement
foreach {inst location} $hand_placed {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    $inst setPlacementStatus FIRM
}
puts [format "hand-placed repeaters: %d, largest move %.2f um" [expr {[llength $hand_placed] / 2}] $moved]

# ties beside each tile
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L


# repeaters
# Left to its own limit, repair cut long wires every 15 um, a BUFx12f chain at 1.7 ps/um on the reset to the south
# band (run r30). At 70 um it strung the smallest buffers at 1.9 ps/um (run r35); below 174 um the repair itself
# warns that the limit adds delay.
estimate_parasitics -placement
repair_design -max_wire_length 180
fence_logic_cells length_repair
detailed_placement

# scan enable tree
# Functional case analysis holds scan_en and test_mode at 0, and their nets are left unbuffered under it, so it is
# lifted for one more slew and load repair and then set again. Shift runs at 10 ns and needs no timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
fence_logic_cells scan_enable
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The estimate reads about 60% of the routed slew on the longest test net spans (243 against 402 ps, run r79), so
# the length repair buffers hold half the limit here.
size_length_buffers 160 1
fence_logic_cells length_buffers
detailed_placement

# setup repair
# Its rebuilt cones join their band's fence (see fences.tcl).
estimate_parasitics -placement
repair_timing -setup
fence_logic_cells setup_repair
detailed_placement
check_placement
check_fences placement

write_db $build/5_place.odb
write_def $build/5_place.def
