source [file dirname [info script]]/platform.tcl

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

# column trunks
# Each operand bit goes to mirrored pins on both sides of its pair channel, so a single Steiner tree per bit
# branches across every row channel. Instead each tile column gets its own trunk, driven by a buffer at the
# foot of the north band right above the column's pins, so that it runs straight down on M7 over the tiles.
# The two trunks of a pair join in the band. Trunks are kept from later buffering, whose repeaters could only
# stand in the channels and would pull the trunks there.
set trunk_master [$db findMaster BUFx6f_ASAP7_75t_R]
set north [$block findGroup north_band]
set band_foot [expr {round(($array_y0 + $array_height) * $dbu) + 540}]

# Each column's trunk buffers stand over its pins in enough rows that neighbours never overlap, so that
# legalizing moves none of them off its trunk.
set operands [llength [lsearch -all -inline -not [lmap mterm [[$db findMaster rast_tile] getMTerms] {
    expr {[string match win_* [$mterm getName]] ? [$mterm getName] : ""}}] {}]]
set operands [expr {$operands - 1}]
set trunk_rows [expr {int(ceil(1.3 * $operands * [$trunk_master getWidth] / ($tile_width * $dbu)))}]
set kept {}
set trunks 0
foreach net [$block getNets] {
    set columns {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "rast_tile" && [string match win_* $pin] && $pin ne "win_active"} {
            dict lappend columns [[$inst getBBox] xMin] $iterm
        }
    }
    if {[dict size $columns] < 2} {
        continue
    }
    dict for {column iterms} $columns {
        set name column_trunk_$trunks
        set buffer [odb::dbInst_create $block $trunk_master $name]
        set trunk [odb::dbNet_create $block ${name}_out]
        lappend kept $trunk
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $trunk
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $trunk
        }
        $north addInst $buffer
        set pin [[lindex $iterms 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
        $buffer setLocation $x [expr {$band_foot + ($trunks % $trunk_rows) * 270}]
        $buffer setPlacementStatus FIRM
        incr trunks
    }
}
puts "column trunks: $trunks in $trunk_rows rows"

# record repeaters
# Over the tiles only M7 is free, and the column trunks take it. Records of the upper two tile rows leave
# sideways through a repeater in a gap beside the tile's south edge. The outer columns' records go to their
# strip. An inner column sends the records of the two thirds of its edge nearer its pair channel there and
# the rest to the centre channel, which takes them from both inner columns. The quad_early and quad_valid
# bits feed the hold and go straight, since the detour would cost them a third of the period.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_tile"} {
        lappend tiles $inst
    }
}
set column_edges [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set row_edges [lsort -integer -unique -decreasing [lmap inst $tiles {[$inst getBBox] yMin}]]
set strip_dbu [expr {round($strip * $dbu)}]
set tile_dbu [expr {round($tile_width * $dbu)}]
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
# their inputs arrive sideways. Those below a gap spread over three times its width. Stacked inside a channel's
# foot, their inputs and outputs crossed the same channel and overflowed it.
# The repeaters below the gaps join the south band's fence. The legalizer keeps cells of no fence out of it, and
# repair gives each new buffer its driver's fence, so outside it these repeaters and every buffer behind them on the
# way to the pair-packers were pushed up into the channels and strips.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set channel_dbu [expr {round($channel * $dbu)}]
set row_dbu 270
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
set count 0
set bottom_slots {}
dict for {key iterms} $repeaters {
    lassign [split $key ,] gap edge
    lassign [lindex $gaps $gap] x0 x1
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set y_top [expr {$edge - $margin - $row_dbu}]
    set y_low [expr {$edge - $channel_dbu + $margin}]
    set y $y_top
    set x $x0
    set per_column [expr {($y_top - $y_low) / $row_dbu + 1}]
    set columns [expr {([llength $iterms] + $per_column - 1) / $per_column}]
    set x_step [expr {max(1, ($x1 - $x0) / $columns)}]
    set far_x0 [expr {max(round($core_margin * $dbu), $x0 - ($x1 - $x0)) / 54 * 54}]
    set far_x1 [expr {min(round(($die_width - $core_margin) * $dbu) - $margin, $x1 + ($x1 - $x0))}]
    if {![dict exists $bottom_slots $gap]} {
        dict set bottom_slots $gap [list $far_x0 [expr {$array_bottom - 3 * $row_dbu}]]
    }
    foreach iterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms] {
        set net [$iterm getNet]
        set first [odb::dbNet_create $block record_tile_$count]
        set second [odb::dbNet_create $block record_mid_$count]
        lappend kept $second
        $iterm disconnect
        $iterm connect $first
        set width [repeater record_near_$count $first $second $x $y]
        lassign [dict get $bottom_slots $gap] bottom_x bottom_y
        repeater record_far_$count $second $net $bottom_x $bottom_y
        set y [expr {$y - $row_dbu}]
        if {$y < $y_low} {
            set y $y_top
            set x [expr {$x + $x_step}]
        }
        set bottom_x [expr {$bottom_x + $width + 54}]
        if {$bottom_x + $width > $far_x1} {
            set bottom_x $far_x0
            set bottom_y [expr {$bottom_y - $row_dbu}]
        }
        dict set bottom_slots $gap [list $bottom_x $bottom_y]
        incr count
    }
}
puts "record repeaters: $count"
foreach net $kept {
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[string match record_* [$inst getName]] || [string match column_trunk_* [$inst getName]]} {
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

# global placement
# Band cells stay in their fences. Tiles are fixed.
global_placement -routability_driven -density 0.6

# Trunk and record repeaters are legalized once, with little around them, and then stay where they are.
set moved 0.0
set hand_placed {}
foreach inst [$block getInsts] {
    if {[string match record_* [$inst getName]] || [string match column_trunk_* [$inst getName]]} {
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

# The tile's timing view is loaded, but the record nets keep the short hop to their own repeater. Left open to
# repair, they were buffered against the view's pin limits into the row channels, which then overflowed. Of the nets
# at the tile pins, only the hold, reset, early and valid bits, which have no repeaters placed by hand, are repaired.
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match quad_data* [[$iterm getMTerm] getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# repeaters
estimate_parasitics -placement
repair_design
detailed_placement

# scan enable tree
# Functional case analysis holds scan_en and test_mode at 0, and their nets are left unbuffered under it, so it is
# lifted for one more slew and load repair and then set again. Shift runs at 10 ns and needs no timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/5_place.odb
write_def $build/5_place.def
