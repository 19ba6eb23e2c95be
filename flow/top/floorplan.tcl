source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design rast_top

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# tile outline and pin sides
set tile [$db findMaster rast_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set north_pins 0
set south_pins 0
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    if {[$box yMax] == [$tile getHeight]} {
        incr north_pins
    } elseif {[$box yMin] == 0} {
        incr south_pins
    }
}

# track densities
# The router derates every signal layer by a quarter.
set derate 0.25
set vertical_density 0.0
set horizontal_density 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set tracks [expr {(1.0 - $derate) / [microns [$layer getPitch]]}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set vertical_density [expr {$vertical_density + $tracks}]
    } else {
        set horizontal_density [expr {$horizontal_density + $tracks}]
    }
}
set m7_pitch [microns [[$tech findLayer M7] getPitch]]

# array
set channel 11.88
set array_width [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]

# M7 straps of the grid
# Six straps to each tile column, three of each net, feed its M6 straps and the bands' rails. Five land on the
# tile, the first 2.8 um from its edge, and the sixth in the channel beside it.
set m7_strap_width 0.288
set m7_strap_pitch [expr {($tile_width + $channel) / 3}]
set m7_power_share [expr {2 * ($m7_strap_width + $m7_pitch) / $m7_strap_pitch}]
set m7_over_tile [expr {$tile_width * (1.0 - $derate) / $m7_pitch * (1.0 - $m7_power_share)}]

# strips from the worst cut
# Just north of tile row 3 each pair carries its broadcast bus once over each tile column, because the
# mirrored columns put a bit's pins on opposite sides of the pair channel, and the records of six tiles.
# What the M7 tracks over the pair's tiles, its pair channel and half the centre channel can't take at the
# planned fill goes through the strip beside it.
set fill 0.85
set x_step 0.432
set y_step 0.54
set cut_demand [expr {2 * $north_pins + 6 * $south_pins}]
set cut_capacity [expr {2 * $m7_over_tile + 1.5 * $channel * $vertical_density}]
set strip [expr {max(10.8, ($cut_demand / $fill - $cut_capacity) / $vertical_density)}]
set strip [expr {ceil($strip / $x_step) * $x_step}]

# top logic by band
# Registers keep their module's name, so they are sorted by it. The counters of sent quads and of held cycles
# count events of the south band, so they stand there: from the north band their increments and clock gate
# enables crossed the die in one cycle and missed setup by up to 229 ps after placement (run r23). Their values
# cross it only on the way to the response register of an APB read. Each band's reset register stands in its
# band: left to the vote below, the north band's was placed in the south band, and its resets went up and down
# the die (run r32). Patterns name them with and without the backslashes that the database may keep in escaped
# names. Unnamed logic then joins the band of the cells it is wired to, nearest first, skipping nets wide enough
# to span the die.
set band_modules {
    apb {u_apb.* u_apb_reset_sync.*}
    north {u_core_reset_sync.* north_reset_n* u_skid.* u_cull.* u_walker.* u_issue.* u_regs.*}
    south {south_reset_n* u_sideband.* u_packer.* {u_regs.g_counter\[3\].*} {u_regs.g_counter\\\[3\\\].*}
           {u_regs.g_counter\[4\].*} {u_regs.g_counter\\\[4\\\].*}}
}

set band_of {}
set unsorted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set band free
    dict for {label patterns} $band_modules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set band $label
            }
        }
    }
    if {$band eq "free"} {
        lappend unsorted $inst
    } else {
        dict set band_of $name $band
    }
}

# Logic whose outputs reach registers and ports of one band only joins that band, so that a path crosses the die at
# most once, at its start. Ports count for the band at their edge, in this rule and in the vote. Left to the vote below, the gates of an OR over both bands' busy flags, and of the reset and hold
# term shared by the issue stage and the held-cycle counter, alternated between the bands, and their paths crossed
# the die three times (up to -572 ps after the clock tree, run r60).
set port_bands {tri_* north lane_* south apb_* apb}
proc port_band {bterm} {
    global port_bands
    foreach {pattern band} $port_bands {
        if {[string match $pattern [$bterm getName]]} {
            return $band
        }
    }
    return ""
}

set reached {}
proc bands_reached {inst} {
    global band_of reached
    set name [$inst getName]
    if {[dict exists $reached $name]} {
        return [dict get $reached $name]
    }
    dict set reached $name {}
    set bands {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach port [$net getBTerms] {
            lappend bands {*}[port_band $port]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            set other_name [$other getName]
            if {[dict exists $band_of $other_name]} {
                lappend bands [dict get $band_of $other_name]
            } elseif {![[$other getMaster] isBlock] && ![[$other getMaster] isSequential]} {
                lappend bands {*}[bands_reached $other]
            }
        }
    }
    set bands [lsort -unique $bands]
    dict set reached $name $bands
    return $bands
}

set left {}
set joined {}
foreach inst $unsorted {
    set bands [bands_reached $inst]
    if {[llength $bands] == 1} {
        lappend joined [$inst getName] [lindex $bands 0]
    } else {
        lappend left $inst
    }
}
set band_of [dict merge $band_of $joined]
set unsorted $left
puts "logic joined by the registers it reaches: [expr {[llength $joined] / 2}], left to the vote: [llength $unsorted]"

# Fanout trees on wide nets get a second pass that counts those nets too.
foreach wide_net {32 100000} {
    while {[llength $unsorted] > 0} {
        set joined {}
        set left {}
        foreach inst $unsorted {
            set votes {apb 0 north 0 south 0}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getName]
                    if {[dict exists $band_of $neighbour]} {
                        dict incr votes [dict get $band_of $neighbour]
                    }
                }
                foreach port [$net getBTerms] {
                    set band [port_band $port]
                    if {$band ne ""} {
                        dict incr votes $band
                    }
                }
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            if {[dict get $votes $best] == 0} {
                lappend left $inst
            } else {
                lappend joined [$inst getName] $best
            }
        }
        if {[llength $joined] == 0} {
            break
        }
        set band_of [dict merge $band_of $joined]
        set unsorted $left
    }
}

# Cells wired to no band, such as strap ties, stay free and are placed by the tiles.
set band_area {apb 0.0 north 0.0 south 0.0 free 0.0}
set band_cells {apb 0 north 0 south 0 free 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set band [expr {[dict exists $band_of $name] ? [dict get $band_of $name] : "free"}]
    dict set band_area $band [expr {[dict get $band_area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr band_cells $band
}

# bands
# Bands span the die. At a pair's axis the north band carries each operand bit twice, as the join of the
# pair's two column trunks and as the walker's feed to the pair's window register. There the south band
# carries the records of one tile column on their way to the pair-packer and the merge wires of half the
# lanes. Bands are filled less than the array's cuts, because the via stacks from each M7 strap down to the
# rails take part of the horizontal tracks in the strap's column. The APB block takes the west end of the
# north band.
set band_utilization 0.5
set band_fill 0.6
set core_margin 1.08
set die_width [expr {2 * $core_margin + 2 * $strip + $array_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set lane_bits [llength [get_ports -quiet lane_data*]]
set north_wires [expr {2 * $north_pins}]
set south_wires [expr {4 * $south_pins + $lane_bits / 2}]
set north_band [expr {max(([dict get $band_area north] + [dict get $band_area apb]) / $band_utilization / $core_width,
                          $north_wires / $band_fill / $horizontal_density)}]
set south_band [expr {max([dict get $band_area south] / $band_utilization / $core_width,
                          $south_wires / $band_fill / $horizontal_density)}]
set north_band [expr {ceil($north_band / $y_step) * $y_step}]
set south_band [expr {ceil($south_band / $y_step) * $y_step}]
set apb_width [expr {ceil(max(5.0, [dict get $band_area apb] / $band_utilization / $north_band) / $x_step) * $x_step}]
set die_height [expr {2 * $core_margin + $north_band + $array_height + $south_band}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# M5 tracks share the M3 offset, so that mirrored tiles keep their pins on track
set m5 [$block findTrackGrid [$tech findLayer M5]]
odb::dbTrackGrid_destroy $m5
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# band fences
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set array_x0 [expr {$core_x0 + $strip}]
set array_y0 [expr {$core_margin + $south_band}]
set array_y1 [expr {$array_y0 + $array_height}]
set apb_x1 [expr {$core_x0 + $apb_width}]
set fences [list \
    apb [list $core_x0 $array_y1 $apb_x1 $core_y1] \
    north [list $apb_x1 $array_y1 $core_x1 $core_y1] \
    south [list $core_x0 $core_margin $core_x1 $array_y0]]
foreach {band box} $fences {
    set region [odb::dbRegion_create $block ${band}_band]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region ${band}_band]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $band_of $name] && [dict get $band_of $name] eq $band} {
            $group addInst $inst
        }
    }
}

set sizes [open $build/floorplan_sizes.tcl w]
foreach name {tile_width tile_height channel strip north_band south_band apb_width core_margin die_width die_height
              array_x0 array_y0 array_width array_height m7_strap_width} {
    puts $sizes [list set $name [set $name]]
}
close $sizes

set report [open $build/floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um, %d north pins, %d south pins" $tile_width $tile_height $north_pins $south_pins]
puts $report [format "derated tracks per um: vertical %.1f, horizontal %.1f; M7 over one tile %.0f" \
    $vertical_density $horizontal_density $m7_over_tile]
puts $report [format "worst cut per pair: demand %d, capacity without strip %.0f, strip %.3f um (%.0f tracks)" \
    $cut_demand $cut_capacity $strip [expr {$strip * $vertical_density}]]
foreach band {apb north south free} {
    puts $report [format "%s cells %d, area %.1f um2" $band [dict get $band_cells $band] [dict get $band_area $band]]
}
puts $report [format "bands: north %.2f um (%d wires need %.1f), south %.2f um (%d wires need %.1f), apb %.3f um wide" \
    $north_band $north_wires [expr {$north_wires / $band_fill / $horizontal_density}] \
    $south_band $south_wires [expr {$south_wires / $band_fill / $horizontal_density}] $apb_width]
puts $report [format "array %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
    $array_width $array_height $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
close $report
puts [read [open $build/floorplan.rpt]]

write_db $build/1_floorplan.odb
