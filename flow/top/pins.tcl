set build $::env(TOP_BUILD)

read_db $build/2_tiles.odb
source $build/floorplan_sizes.tcl

# Bus pins are spread evenly in bit order over the edge that the plan gives them, keeping the middle of the
# north edge for the clock and core reset. Clustered pins sent every bus bit sideways through its band.
proc spread {names layer y gap} {
    global die_width
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
    set margin 2.0
    set usable [expr {$die_width - 2 * $margin - $gap}]
    set step [expr {$usable / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$margin + ($index + 0.5) * $step}]
        if {$x > ($die_width - $gap) / 2} {
            set x [expr {$x + $gap}]
        }
        set x [expr {round($x / $pitch) * $pitch + 0.009}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc ports {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle - 0.48 + 0.009}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.48 + 0.009}] $die_height] -force_to_die_boundary
# The handshake pins stand in the middle, beside the clock, and each lane's valid and credit pins in the middle of
# its data. At the ends of the edges, up to 230 um from the logic that they belong to, lane_valid missed its output
# budget by 198 ps (run r36).
set link [ports tri_data*]
set half [expr {[llength $link] / 2}]
spread [concat [lrange $link 0 [expr {$half - 1}]] [ports tri_valid] [ports tri_ready] [lrange $link $half end]] \
    M5 $die_height 4.0

# south edge
set lane_pins {}
set lane_data [ports lane_data*]
set lane_width [expr {[llength $lane_data] / [llength [ports lane_valid*]]}]
foreach lane [lsort -integer [lmap port [ports lane_valid*] {regexp -inline {[0-9]+} $port}]] {
    set first [expr {$lane * $lane_width}]
    set middle [expr {$first + $lane_width / 2}]
    lappend lane_pins {*}[lrange $lane_data $first [expr {$middle - 1}]] "lane_valid\[$lane\]" "lane_credit\[$lane\]" \
        {*}[lrange $lane_data $middle [expr {$first + $lane_width - 1}]]
}
spread $lane_pins M5 0.0 0.0

# scan inputs, east edge
# The south band and the last tile row fill two chains, and the north band with the other three rows five, so the
# first two scan inputs stand at the south end of the edge and the rest, the APB chain's too, at the north end.
# Stitching takes each chain's side from its input.
set m4_pitch 0.096
set m4_offset 0.012
foreach index {0 1 2 3 4 5 6 7} {
    if {$index < 2} {
        set y [expr {2.0 + $index * $m4_pitch}]
    } else {
        set y [expr {$die_height - 2.0 - (7 - $index) * $m4_pitch}]
    }
    set y [expr {round(($y - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}]
    place_pin -pin_name "scan_in\[$index\]" -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# west and east edges
set_io_pin_constraint -pin_names [ports apb_*] -region left:*
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports scan_out*] [ports test_mode]] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $build/3_pins.odb
