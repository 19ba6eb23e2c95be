set build $::env(TOP_BUILD)

read_db $build/1_floorplan.odb
source $build/floorplan_sizes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A tile's place in the array is read from its strap ties, so the netlist's instance names don't matter.
proc strap {inst bus} {
    set value 0
    foreach bit {1 0} {
        set net [[$inst findITerm "$bus\[$bit\]"] getNet]
        set level ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match TIEHI* [$master getName]]} {
                set level 1
            } elseif {[$iterm isOutputSignal] && [string match TIELO* [$master getName]]} {
                set level 0
            }
        }
        if {$level eq ""} {
            error "[$inst getName] $bus\[$bit\] is not tied"
        }
        set value [expr {2 * $value + $level}]
    }
    return $value
}

# tile array
# Columns 0 and 2 are mirrored, so every tile's control edge faces its pair channel.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rast_tile"} {
        continue
    }
    set row [strap $inst tile_row]
    set column [strap $inst tile_col]
    if {[dict exists $placed $row,$column]} {
        error "tiles [dict get $placed $row,$column] and [$inst getName] share row $row column $column"
    }
    dict set placed $row,$column [$inst getName]
    set x [expr {$array_x0 + $column * ($tile_width + $channel)}]
    set y [expr {$array_y0 + (3 - $row) * ($tile_height + $channel)}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 16} {
    error "found [dict size $placed] tiles, expected 16"
}

# channel widths after snapping to the tracks
set channel_limit 12.0
set widths {}
dict for {key name} $placed {
    lassign [split $key ,] row column
    set box [[$block findInst $name] getBBox]
    set east $row,[expr {$column + 1}]
    set south [expr {$row + 1}],$column
    if {[dict exists $placed $east]} {
        set next [[$block findInst [dict get $placed $east]] getBBox]
        lappend widths [list "east of tile $key" [expr {([$next xMin] - [$box xMax]) / double($dbu)}]]
    }
    if {[dict exists $placed $south]} {
        set next [[$block findInst [dict get $placed $south]] getBBox]
        lappend widths [list "south of tile $key" [expr {([$box yMin] - [$next yMax]) / double($dbu)}]]
    }
}
foreach width $widths {
    lassign $width where microns
    if {$microns > $channel_limit || $microns <= 0} {
        error [format "channel %s is %.3f um" $where $microns]
    }
}

# channels
# Soft blockages keep the placer's cells out of the channels, while repeaters, clock buffers and ties may
# still be legalized there. The strips stay open, since band fences shut out every cell of no band.
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + $array_height}]
for {set index 1} {$index < 4} {incr index} {
    set x [expr {$array_x0 + $index * $tile_width + ($index - 1) * $channel}]
    create_blockage -region [list $x $array_y0 [expr {$x + $channel}] $array_y1] -soft
    set y [expr {$array_y0 + $index * $tile_height + ($index - 1) * $channel}]
    create_blockage -region [list $array_x0 $y $array_x1 [expr {$y + $channel}]] -soft
}

# taps
# Rows stop half a micron short of each tile, so that no rail lies on a tile's edge. Channel rows are
# under 12 um long, and tapcell drops row pieces shorter than its least width unless told.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.5 -row_min_width 1

write_db $build/2_tiles.odb
