read_db $::env(TILE_LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# signal pins as the tile floorplan places them
# M5 pins move onto the M3 offset (0.009 um), as the top's M5 tracks do. With the stock offsets (0.009 and
# 0.012 um) no position of a mirrored tile puts both layers' pins on track.
set m5_pitch 48
set m5_offset 9
set pins {}
set sides {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set x1 [$box xMax]
            if {$type eq "SIGNAL" && $layer eq "M5"} {
                set centre [expr {($x0 + $x1) / 2}]
                set shift [expr {round(double($centre - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset - $centre}]
                set x0 [expr {$x0 + $shift}]
                set x1 [expr {$x1 + $shift}]
            }
            set shape [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            dict lappend pins [$bterm getName] [list $layer $shape]
            if {$type eq "SIGNAL"} {
                if {[$box yMax] == [$die yMax]} {
                    dict incr sides north
                } elseif {[$box yMin] == [$die yMin]} {
                    dict incr sides south
                } elseif {[$box xMin] == [$die xMin]} {
                    dict incr sides west
                } else {
                    dict incr sides east
                }
            }
        }
    }
}

set out [open $::env(TILE_LEF) w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO rast_tile"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN rast_tile 0 0 ;"
puts $out [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $out "  SYMMETRY X Y ;"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set io [$bterm getIoType]
    set use [dict get {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK CLOCK} [$bterm getSigType]]
    puts $out "  PIN $name\n    DIRECTION $io ;\n    USE $use ;\n    PORT"
    foreach shape [dict get $pins $name] {
        puts $out "      LAYER [lindex $shape 0] ;\n        [lindex $shape 1]"
    }
    puts $out "    END\n  END $name"
}

# obstructions leave a strip free along the edges that hold pins on that layer
set pin_depth 0.4
set full [list 0.0 0.0 $width $height]
set obstructions [list \
    M1 $full \
    M2 $full \
    M3 [list 0.0 $pin_depth $width [expr {$height - $pin_depth}]] \
    M4 [list $pin_depth 0.0 $width $height] \
    M5 [list 0.0 $pin_depth $width [expr {$height - $pin_depth}]] \
    M6 [list $pin_depth 0.0 $width $height]]
puts $out "  OBS"
foreach {layer box} $obstructions {
    puts $out [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" $layer {*}$box]
}
puts $out "  END\nEND rast_tile\n\nEND LIBRARY"
close $out

puts [format "tile abstract: outline %.3f x %.3f um, signal pins north %d south %d west %d east %d" \
    $width $height {*}[dict values $sides]]
