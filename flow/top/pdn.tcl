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
puts "M7 straps: [llength $m7_straps], pitch [format %.3f $m7_strap_pitch] um for each net"

# band stubs
# At peak load the north band's rails carry the column heads, feed buffers, roots and trunk buffers, and the south
# band's the records' repeaters and the pair-packers, all of which switch with every window. Over each tile column
# two more M7 stubs of each net stand in every span, only inside the bands, so that a net repeats every 7.88 um
# there. Stubs in the column channels would also join the short rails between the tiles, which are cut off once
# the stubs end. In the south band they end 3.5 um below the array, above the records' repeaters below the gaps:
# up to the array's edge, where the records come down, the detailed route ended with 451 violations (run r119).
set stub_offsets {0.3333 0.6667}
set stub_zones [list [list [expr {round(($array_y0 + $array_height) * $dbu)}] \
    [expr {round(($die_height - $core_margin) * $dbu)}]] [list [expr {round($core_margin * $dbu)}] \
    [expr {round(($array_y0 - 3.5) * $dbu)}]]]
set stubs {}
foreach x $m7_x {
    set net [expr {round(($x - $m7_first) / ($m7_strap_pitch / 2)) % 2 == 0 ? "VDD" : "VSS"}]
    foreach offset $stub_offsets {
        set stub_x [expr {$x + $offset * $m7_strap_pitch}]
        set over_column 0
        foreach column $columns {
            set left [expr {$column / double($dbu)}]
            if {$stub_x > $left && $stub_x + $m7_strap_width < $left + $tile_width} {
                set over_column 1
            }
        }
        if {$over_column && [nearest VDD $stub_x] > 1.0 && [nearest VSS $stub_x] > 1.0} {
            lappend stubs [list $net [format %.3f $stub_x]]
        }
    }
}
set m7_straps [concat $m7_straps $stubs]
puts "M7 stubs: [llength $stubs]"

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

# The stubs are kept only inside their zones, with their vias there.
set removed 0
foreach stub $stubs {
    lassign $stub net x
    set x [expr {round($x * $dbu) + round($m7_strap_width * $dbu / 2)}]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {abs([$box xCenter] - $x) > 0.2 * $dbu} {
                continue
            }
            set layer_name [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer_name ne "M7"} {
                if {$layer_name in {M1 M2 M8 M9}} {
                    continue
                }
                set inside 0
                foreach zone $stub_zones {
                    if {[$box yCenter] >= [lindex $zone 0] && [$box yCenter] <= [lindex $zone 1]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            foreach zone $stub_zones {
                lassign $zone low high
                if {min($y1, $high) > max($y0, $low)} {
                    odb::dbSBox_create $wire $layer $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}] STRIPE
                }
            }
        }
    }
}
puts "M7 stubs: $removed vias and pads outside their zones removed"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
