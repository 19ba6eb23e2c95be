set build $::env(TOP_BUILD)

read_db $build/6_route.odb
source $build/floorplan_sizes.tcl

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set derate 0.25

# areas of the floorplan
# Tiles are found by master and their columns and rows by place, west to east and north to south.
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set column_edges [lsort -real -unique [lmap box $tile_boxes {lindex $box 0}]]
set row_edges [lsort -real -unique -decreasing [lmap box $tile_boxes {lindex $box 3}]]
set tile_columns {}
foreach x0 $column_edges {
    lappend tile_columns [list $x0 [expr {$x0 + $tile_width}]]
}
set tile_rows {}
foreach y1 $row_edges {
    lappend tile_rows [list [expr {$y1 - $tile_height}] $y1]
}
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + $array_height}]

# x spans across the array: strips, tile columns and the channels between them
set spans [list [list "west strip" 0.0 [lindex $tile_columns 0 0]]]
foreach index {0 1 2 3} name {"column 0" "column 1" "column 2" "column 3"} {
    lappend spans [list $name {*}[lindex $tile_columns $index]]
    if {$index < 3} {
        set channel_name [lindex {"west pair channel" "centre channel" "east pair channel"} $index]
        lappend spans [list $channel_name [lindex $tile_columns $index 1] [lindex $tile_columns [expr {$index + 1}] 0]]
    }
}
lappend spans [list "east strip" [lindex $tile_columns 3 1] $die_width]

proc area_of {x y} {
    global tile_columns tile_rows array_x0 array_x1 array_y0 array_y1
    if {$y >= $array_y1} {
        return "north band"
    }
    if {$y < $array_y0} {
        return "south band"
    }
    if {$x < $array_x0} {
        return "west strip"
    }
    if {$x >= $array_x1} {
        return "east strip"
    }
    set column -1
    foreach span $tile_columns index {0 1 2 3} {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set column $index
        }
    }
    set row -1
    foreach span $tile_rows index {0 1 2 3} {
        if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
            set row $index
        }
    }
    if {$column >= 0 && $row >= 0} {
        return "over tiles"
    }
    if {$column < 0} {
        return "vertical channels"
    }
    return "horizontal channels"
}

# overflow by area
set overflow {}
set source [open $build/6_overflow.rpt]
while {[gets $source line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        continue
    }
    if {[regexp {congestion:(\d+)} $line -> amount]} {
        continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set key "[area_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] [string tolower $direction]"
        dict incr overflow $key $amount
    }
}
close $source

# wires across cuts, from the guides
# A cut counts each net once per layer and span where one of its guides crosses the line.
set vertical_layers {}
set horizontal_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set tracks [expr {(1.0 - $derate) * $dbu / [$layer getPitch]}]
    if {[$layer getDirection] eq "VERTICAL"} {
        dict set vertical_layers $name $tracks
    } else {
        dict set horizontal_layers $name $tracks
    }
}

set channel_y [lmap index {0 1 2} {expr {([lindex $tile_rows $index 0] + [lindex $tile_rows [expr {$index + 1}] 1]) / 2}}]
set cut_names {"row 0 to 1" "row 1 to 2" "row 2 to 3"}
set channel_x {}
foreach index {0 1 2} {
    lappend channel_x [list [lindex $tile_columns $index 1] [lindex $tile_columns [expr {$index + 1}] 0]]
}
set ends [list north [expr {$array_y1 - 0.3}] south [expr {$array_y0 + 0.3}]]
set sides [list west [expr {$array_x0 + 0.3}] east [expr {$array_x1 - 0.3}]]

set band_lines [list \
    "west pair axis" [expr {([lindex $channel_x 0 0] + [lindex $channel_x 0 1]) / 2}] \
    "die centre" [expr {$die_width / 2}] \
    "east pair axis" [expr {([lindex $channel_x 2 0] + [lindex $channel_x 2 1]) / 2}]]
set bands [list "north band" $array_y1 [expr {$die_height - $core_margin}] "south band" $core_margin $array_y0]

set crossings {}
set source [open $build/6_route.guide]
while {[gets $source line] >= 0} {
    if {$line eq "("} {
        set seen {}
        continue
    }
    if {$line eq ")"} {
        foreach key $seen {
            dict incr crossings $key
        }
        continue
    }
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    set x0 [expr {$x0 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    if {$layer eq "M7"} {
        set x [expr {($x0 + $x1) / 2}]
        foreach row_span $tile_rows row {0 1 2 3} {
            set y [expr {([lindex $row_span 0] + [lindex $row_span 1]) / 2}]
            if {$y0 < $y && $y1 > $y} {
                foreach column_span $tile_columns column {0 1 2 3} {
                    if {$x >= [lindex $column_span 0] && $x < [lindex $column_span 1]} {
                        set key [list tile $row $column]
                        if {[lsearch -exact $seen $key] < 0} {
                            lappend seen $key
                        }
                    }
                }
            }
        }
    }
    if {[dict exists $vertical_layers $layer]} {
        set x [expr {($x0 + $x1) / 2}]
        set span_name ""
        foreach span $spans {
            if {$x >= [lindex $span 1] && $x < [lindex $span 2]} {
                set span_name [lindex $span 0]
            }
        }
        foreach y $channel_y cut $cut_names {
            if {$y0 < $y && $y1 > $y && [lsearch -exact $seen [list cut $cut $span_name $layer]] < 0} {
                lappend seen [list cut $cut $span_name $layer]
            }
        }
        foreach {end y} $ends {
            foreach span $channel_x index {1 2 3} {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1] && $y0 < $y && $y1 > $y} {
                    set key [list end "vertical $index" $end]
                    if {[lsearch -exact $seen $key] < 0} {
                        lappend seen $key
                    }
                }
            }
        }
    } elseif {[dict exists $horizontal_layers $layer]} {
        set y [expr {($y0 + $y1) / 2}]
        foreach {band low high} $bands {
            foreach {line x} $band_lines {
                if {$y >= $low && $y < $high && $x0 < $x && $x1 > $x} {
                    set key [list band $band $line $layer]
                    if {[lsearch -exact $seen $key] < 0} {
                        lappend seen $key
                    }
                }
            }
        }
        foreach {side x} $sides {
            foreach index {0 1 2} {
                set low [lindex $tile_rows [expr {$index + 1}] 1]
                set high [lindex $tile_rows $index 0]
                if {$y >= $low && $y < $high && $x0 < $x && $x1 > $x} {
                    set key [list end "horizontal [expr {$index + 1}]" $side]
                    if {[lsearch -exact $seen $key] < 0} {
                        lappend seen $key
                    }
                }
            }
        }
    }
}
close $source

set report [open $build/6_congestion.rpt w]

puts $report "overflow by area (tracks)"
foreach key [lsort [dict keys $overflow]] {
    puts $report [format "  %-32s %8d" $key [dict get $overflow $key]]
}
if {[dict size $overflow] == 0} {
    puts $report "  none"
}

puts $report [format "\nM7 wires over each tile, of %.0f derated tracks" [expr {$tile_width * [dict get $vertical_layers M7]}]]
foreach row {0 1 2 3} {
    set counts [lmap column {0 1 2 3} {
        expr {[dict exists $crossings [list tile $row $column]] ? [dict get $crossings [list tile $row $column]] : 0}
    }]
    puts $report [format "  row %d  %s" $row [join [lmap count $counts {format %6d $count}] ""]]
}

foreach cut $cut_names y $channel_y {
    puts $report [format "\nvertical wires across the cut %s (y %.1f um): demand and derated tracks" $cut $y]
    set total_demand 0
    set total_tracks 0.0
    foreach span $spans {
        lassign $span name x0 x1
        set demand 0
        set tracks 0.0
        set by_layer {}
        dict for {layer density} $vertical_layers {
            set count [expr {[dict exists $crossings [list cut $cut $name $layer]] ? [dict get $crossings [list cut $cut $name $layer]] : 0}]
            incr demand $count
            lappend by_layer "$layer $count"
            if {$layer eq "M7" || ![string match column* $name]} {
                set tracks [expr {$tracks + ($x1 - $x0) * $density}]
            }
        }
        incr total_demand $demand
        set total_tracks [expr {$total_tracks + $tracks}]
        puts $report [format "  %-18s %6d of %6.0f  (%s)" $name $demand $tracks [join $by_layer ", "]]
    }
    puts $report [format "  %-18s %6d of %6.0f" total $total_demand $total_tracks]
}

puts $report "\nwires at the channel ends: demand and derated tracks"
foreach index {1 2 3} span $channel_x {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    set tracks [expr {$width * [tcl::mathop::+ {*}[dict values $vertical_layers]]}]
    foreach end {north south} {
        set key [list end "vertical $index" $end]
        set demand [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
        puts $report [format "  vertical channel %d, %s end  %6d of %6.0f" $index $end $demand $tracks]
    }
}
foreach index {0 1 2} {
    set height [expr {[lindex $tile_rows $index 0] - [lindex $tile_rows [expr {$index + 1}] 1]}]
    set tracks [expr {$height * [tcl::mathop::+ {*}[dict values $horizontal_layers]]}]
    foreach side {west east} {
        set key [list end "horizontal [expr {$index + 1}]" $side]
        set demand [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
        puts $report [format "  horizontal channel %d, %s end %6d of %6.0f" [expr {$index + 1}] $side $demand $tracks]
    }
}

puts $report "\nhorizontal wires across the bands: demand and derated tracks"
foreach {band low high} $bands {
    foreach {line x} $band_lines {
        set demand 0
        set by_layer {}
        dict for {layer density} $horizontal_layers {
            set key [list band $band $line $layer]
            set count [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
            incr demand $count
            lappend by_layer "$layer $count"
        }
        set tracks [expr {($high - $low) * [tcl::mathop::+ {*}[dict values $horizontal_layers]]}]
        puts $report [format "  %-10s at %-15s %6d of %6.0f  (%s)" $band $line $demand $tracks [join $by_layer ", "]]
    }
}
close $report

puts [read [open $build/6_congestion.rpt]]

# acceptance: no overflow anywhere
set total [tcl::mathop::+ 0 {*}[dict values $overflow]]
if {$total > 0} {
    error "global route overflows by $total tracks"
}
