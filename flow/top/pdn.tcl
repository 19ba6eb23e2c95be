set build $::env(TOP_BUILD)

read_db $build/3_pins.odb
source $build/floorplan_sizes.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# Band rails are fed only where an M7 strap of their net stands, and the drop along a rail grows with the square of
# the span. At a pitch of half a column (35.5 um for each net) the south band dropped 2.8% between straps and
# 5.9% at the west edge, fed from one end (run r25). A third of a column (23.7 um) brings the middle of a span to
# about 1.3%. The straps stay in step with the tile columns, the first 2.8 um inside each column, and each net
# gets one more strap within 2 um of each core edge, in the strips, where the rails end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [lsort -integer -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rast_tile" ? [[$inst getBBox] xMin] : [continue]}}]]
set column_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / double([llength $columns] - 1) / $dbu}]
set m7_strap_pitch [expr {round($column_pitch / 3 * $dbu / 2) * 2.0 / $dbu}]
set m7_first [expr {[lindex $columns 0] / double($dbu) + 2.8}]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set m7_x {}
for {set x [expr {$m7_first - ceil(($m7_first - $core_x0) / $m7_strap_pitch) * $m7_strap_pitch}]} {$x < $core_x1} \
        {set x [expr {$x + $m7_strap_pitch / 2}]} {
    if {$x >= $core_x0 + 0.5 && $x + $m7_strap_width <= $core_x1 - 0.5} {
        lappend m7_x $x
    }
}
set m7_straps {}
foreach x $m7_x {
    set net [expr {round(($x - $m7_first) / ($m7_strap_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
    lappend m7_straps [list $net $x]
}
proc nearest {net x} {
    global m7_straps
    set best 1e9
    foreach strap $m7_straps {
        if {[lindex $strap 0] eq $net} {
            set best [expr {min($best, abs([lindex $strap 1] - $x))}]
        }
    }
    return $best
}
foreach edge [list [expr {$core_x0 + 0.6}] [expr {$core_x1 - 0.6 - $m7_strap_width}]] {
    set step [expr {$edge < $die_width / 2 ? 1.2 : -1.2}]
    foreach net {VDD VSS} {
        if {[nearest $net $edge] > 2.0} {
            set x $edge
            while {[nearest VDD $x] < 1.0 || [nearest VSS $x] < 1.0} {
                set x [expr {$x + $step}]
            }
            lappend m7_straps [list $net $x]
        }
    }
}

# straps between the tiles
# Outside the tiles each net gets a strap beside every strap of the other net, so that it repeats about every
# 11.8 um, and the north band gets two more of each net in every span, every 7.9 um, in place of those.
# Over the tiles M7 is left to the column trunks.
set north_y0 [expr {round(($array_y0 + $array_height) * $dbu)}]
set extra_straps {}
foreach x $m7_x {
    set net [expr {round(($x - $m7_first) / ($m7_strap_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach extra_net [list $other $net $net] extra_x [list [expr {$x + 1.2}] [expr {$x + $m7_strap_pitch / 3}] \
            [expr {$x + 2 * $m7_strap_pitch / 3}]] area {outside north north} {
        if {$extra_x >= $core_x0 + 0.5 && $extra_x + $m7_strap_width <= $core_x1 - 0.5
                && [nearest VDD $extra_x] > 1.0 && [nearest VSS $extra_x] > 1.0} {
            lappend extra_straps [list $extra_net [format %.3f $extra_x] $area]
        }
    }
}
set m7_straps [concat $m7_straps $extra_straps]
puts "M7 straps: [llength $m7_straps], [llength $extra_straps] of them between the tiles, pitch [format %.3f \
    $m7_strap_pitch] um for each net over the tiles"

# mesh and straps
# M8 and M9 carry only supply, so their mesh is dense. The M7 straps are the only supply wires on the
# signal layers over the tiles, so they are kept narrow and sparse.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach strap $m7_straps {
    lassign $strap net x
    add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch [expr {$core_x1 - $core_x0}] \
        -offset [format %.3f [expr {$x - $core_x0}]] -number_of_straps 1 -nets $net
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -spacing 1.1 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.8 -spacing 3.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# The via stacks from the rails up to M7 keep one column of cuts. Wider stacks took enough of the bands'
# horizontal tracks in every strap column to overflow the south band.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1

# V8 cuts at the default pitch break the spacing rule in the merged GDS, so they are set to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rast_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The straps between the tiles are cut where they cross a tile, and the north band's own below the band, with
# their vias there.
set tile_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rast_tile" ? [$inst getBBox] : [continue]}}]
set removed 0
foreach strap $extra_straps {
    lassign $strap net x area
    set x [expr {round($x * $dbu)}]
    set center [expr {$x + round($m7_strap_width * $dbu / 2)}]
    if {$area eq "north"} {
        set cuts [list [list 0 $north_y0]]
    } else {
        set cuts [list [list $north_y0 [expr {round($die_height * $dbu)}]]]
        foreach tile $tile_boxes {
            if {$center > [$tile xMin] && $center < [$tile xMax]} {
                lappend cuts [list [$tile yMin] [$tile yMax]]
            }
        }
    }
    set cuts [lsort -integer -index 0 $cuts]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMin] < $center - 0.3 * $dbu || [$box xMax] > $center + 0.3 * $dbu} {
                continue
            }
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                foreach cut $cuts {
                    if {[$box yCenter] > [lindex $cut 0] && [$box yCenter] < [lindex $cut 1]} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            foreach cut $cuts {
                if {[lindex $cut 0] > $y0 && [lindex $cut 0] < $y1} {
                    odb::dbSBox_create $wire $layer $x0 $y0 $x1 [lindex $cut 0] STRIPE
                }
                set y0 [expr {max($y0, [lindex $cut 1])}]
            }
            if {$y1 > $y0} {
                odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            }
        }
    }
}
puts "straps between the tiles: $removed vias and pads removed where they are cut"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
