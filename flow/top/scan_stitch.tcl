source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)

read_db $build/5_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# tiles by row and column
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_tile"} {
        lappend tiles $inst
    }
}
set column_edges [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set row_edges [lsort -integer -unique -decreasing [lmap inst $tiles {[$inst getBBox] yMin}]]
set tile_clock [clock_root [[[lindex $tiles 0] findITerm clk] getNet]]
set tile_bits [llength [lsearch -all [lmap mterm [[$db findMaster rast_tile] getMTerms] {$mterm getName}] {scan_in*}]]

# The tile is a block here, so the length of its chains is read from its netlist. Its own stitching balances
# them, and each counts as an equal share of its scan flops.
set stream [open $::env(TILE_NETLIST)]
set tile_flops [regexp -all -line {^\s*SDFH\w+\s} [read $stream]]
close $stream
set tile_length [expr {$tile_flops / $tile_bits}]

# scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}

# top scan flops by clock domain and side
set core {north {} south {}}
set others {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center [$inst getBBox]] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq $tile_clock} {
        dict lappend core [expr {$y > $middle ? "north" : "south"}] [list $inst $x $y]
    } else {
        dict lappend others $domain [list $inst $x $y]
    }
}

# Every other clock domain takes a chain of its own, from the last scan port down. The rest of the ports carry
# the core domain and serve the side of the die on which their scan input lies.
set domain_chains {}
set chain [expr {$chains - 1}]
dict for {domain flops} $others {
    dict set domain_chains $chain $flops
    incr chain -1
}
set side_chains {north {} south {}}
for {set index 0} {$index <= $chain} {incr index} {
    lassign [center [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
    dict lappend side_chains [expr {$y > $middle ? "north" : "south"}] $index
}

# The southern tile rows join the southern chains. Their number is the one that gives the shortest longest chain.
proc longest {flops units count length} {
    if {$count == 0} {
        return [expr {$flops + $units > 0 ? 1e12 : 0}]
    }
    expr {max(($flops + $units * $length + $count - 1) / $count, ($units + $count - 1) / $count * $length)}
}
set rows [llength $row_edges]
set columns [llength $column_edges]
set best {}
for {set south_rows 0} {$south_rows <= $rows} {incr south_rows} {
    set south_units [expr {$south_rows * $columns * $tile_bits}]
    set north_units [expr {($rows - $south_rows) * $columns * $tile_bits}]
    set worst [expr {max([longest [llength [dict get $core south]] $south_units \
                              [llength [dict get $side_chains south]] $tile_length],
                         [longest [llength [dict get $core north]] $north_units \
                              [llength [dict get $side_chains north]] $tile_length])}]
    if {$best eq "" || $worst < [lindex $best 1]} {
        set best [list $south_rows $worst]
    }
}
set south_rows [lindex $best 0]

# tile chains of each side in the order that the chains take them
# A pair's tiles face one channel, so each pair is walked down its channel or up it, in turn.
set units {north {} south {}}
for {set pair 0} {$pair < $columns / 2} {incr pair} {
    set pair_rows {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend pair_rows $row
    }
    if {$pair % 2} {
        set pair_rows [lreverse $pair_rows]
    }
    foreach row $pair_rows {
        set side [expr {$row >= $rows - $south_rows ? "south" : "north"}]
        foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach inst $tiles {
                set box [$inst getBBox]
                if {[$box xMin] == [lindex $column_edges $column] && [$box yMin] == [lindex $row_edges $row]} {
                    for {set bit 0} {$bit < $tile_bits} {incr bit} {
                        dict lappend units $side [list $inst $bit]
                    }
                }
            }
        }
    }
}

# The flops of a band slice are walked as a snake over stripes about two flop pitches high, from the die's edge
# towards the array, and the last stripe runs towards the next element of the chain.
proc snake {members outward toward} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set pitch [expr {sqrt(double($width) * $height / [llength $members])}]
    set stripes [expr {max(1, round($height / (2 * $pitch)))}]
    set last_east [expr {$toward > $x0 + $width / 2}]
    set walk {}
    foreach member $members {
        lassign $member inst x y
        set stripe [expr {min($stripes - 1, int(($y - $y0) * $stripes / $height))}]
        if {$outward eq "north"} {
            set stripe [expr {$stripes - 1 - $stripe}]
        }
        set east [expr {(($stripes - 1 - $stripe) % 2 == 0) == $last_east}]
        lappend walk [list $inst $stripe [expr {$east ? $x : -$x}]]
    }
    lmap step [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {list flop [lindex $step 0]}
}

# chain plans
# Each chain of a side takes an equal share of its tile chains, and band flops up to the side's mean length. Flops
# are dealt out in slices from west to east, in the order in which the chains take the tiles.
set plans {}
foreach side {north south} {
    set indices [dict get $side_chains $side]
    set count [llength $indices]
    if {$count == 0} {
        if {[llength [dict get $core $side]] + [llength [dict get $units $side]] > 0} {
            error "scan flops on the $side side, and no scan input there"
        }
        continue
    }
    set side_flops [lsort -integer -index 1 [dict get $core $side]]
    set side_units [dict get $units $side]
    set total [expr {[llength $side_flops] + [llength $side_units] * $tile_length}]
    set first_flop 0
    set first_unit 0
    set position -1
    foreach index $indices {
        incr position
        set unit_count [expr {[llength $side_units] / $count + ($position < [llength $side_units] % $count)}]
        set share [expr {$total * ($position + 1) / $count - $total * $position / $count}]
        set flop_count [expr {max(0, $share - $unit_count * $tile_length)}]
        if {$position == $count - 1} {
            set flop_count [expr {[llength $side_flops] - $first_flop}]
        }
        set chain_units [lrange $side_units $first_unit [expr {$first_unit + $unit_count - 1}]]
        set members [lrange $side_flops $first_flop [expr {$first_flop + $flop_count - 1}]]
        incr first_flop $flop_count
        incr first_unit $unit_count
        set steps {}
        if {[llength $members] > 0} {
            if {[llength $chain_units] > 0} {
                lassign [center [[[lindex $chain_units 0 0] findITerm "scan_in\[[lindex $chain_units 0 1]\]"] getBBox]] toward
            } else {
                lassign [center [[$block findBTerm "scan_out\[$index\]"] getBBox]] toward
            }
            set steps [snake $members $side $toward]
        }
        foreach unit $chain_units {
            lappend steps [list tile {*}$unit]
        }
        dict set plans $index $steps
    }
}
dict for {index members} $domain_chains {
    lassign [center [[$block findBTerm "scan_out\[$index\]"] getBBox]] toward
    set side [expr {[lindex $members 0 2] > $middle ? "north" : "south"}]
    dict set plans $index [snake $members $side $toward]
}

# No chain ends on a synchronizer's first stage, whose output would then also reach a port. Both synchronizer
# wrappers name that flop first_stage.
dict for {index steps} $plans {
    lassign [lindex $steps end] kind inst
    if {$kind eq "flop" && [string match *first_stage* [$inst getName]]} {
        for {set step [expr {[llength $steps] - 2}]} {$step >= 0} {incr step -1} {
            lassign [lindex $steps $step] kind inst
            if {$kind eq "flop" && ![string match *first_stage* [$inst getName]]} {
                break
            }
        }
        dict set plans $index [concat [lreplace $steps $step $step] [list [lindex $steps $step]]]
    }
}

# A tie cell left without loads goes with its net.
proc release_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
    }
}

# The tile exits' lockups stand in the band nearer the tile, at the foot of its pair channel, because channels
# hold only repeaters, clock buffers and tie cells.
set bands {}
foreach name {north_band south_band} {
    set group [$block findGroup $name]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set bands $name [list $group [$box yMin] [$box yMax]]
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set latches 0
proc lockup {input clock x y group} {
    global block latch_master latches
    set name scan_lockup_$latches
    set latch [odb::dbInst_create $block $latch_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$latch findITerm D] connect $input
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $output
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $latch
    }
    incr latches
    return $output
}

# A scan link leaves a flop's functional net through a buffer beside the flop where the link is longer than a few
# flop pitches or the flop starts a path with less than 50 ps to spare. Without it the links' wires slowed
# functional paths by up to 95 ps behind a long link and 16 ps behind a short one.
estimate_parasitics -placement
set critical {}
foreach step [concat {*}[dict values $plans]] {
    lassign $step kind inst
    if {$kind eq "flop" && [get_property [get_pins "[$inst getName]/QN"] slack_max] < 50} {
        dict set critical $inst 1
    }
}
set split_master [$db findMaster BUFx2_ASAP7_75t_R]
set split_length [expr {10 * [$block getDbUnitsPerMicron]}]
set splits 0
proc split_link {net driver x y} {
    global block split_master split_length splits critical
    lassign [$driver getLocation] driver_x driver_y
    set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > $split_length}]
    if {[llength [$net getITerms]] < 2 || !($far || [dict exists $critical $driver])} {
        return $net
    }
    set name scan_split_$splits
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $buffer
    }
    incr splits
    return $output
}

# stitching
# A lockup latch follows every tile exit, clocked like the tile's pin, and stands between a top flop and the tile
# that it feeds, clocked like that flop. Each one holds its data for half a period, so the next element keeps its
# hold however the clock tree skews the tiles.
dict for {index steps} [lsort -integer -stride 2 -index 0 $plans] {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_kind port
    set previous_inst NULL
    set flops 0
    set tile_chains 0
    set chain_latches $latches
    foreach step $steps {
        lassign $step kind inst bit
        if {$kind eq "flop"} {
            if {$previous_kind eq "flop"} {
                set previous [split_link $previous $previous_inst {*}[$inst getLocation]]
            }
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            }
            set previous [$output getNet]
            incr flops
        } else {
            if {$previous_kind eq "flop"} {
                lassign [$previous_inst getLocation] x y
                set previous [lockup $previous [[$previous_inst findITerm CLK] getNet] $x $y [$previous_inst getGroup]]
            }
            set input [$inst findITerm "scan_in\[$bit\]"]
            set tie [$input getNet]
            $input disconnect
            release_tie $tie
            $input connect $previous
            set output [$inst findITerm "scan_out\[$bit\]"]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain${index}_tile_$tile_chains"]
            }
            lassign [center [$output getBBox]] x y
            set nearest {}
            dict for {name band} $bands {
                lassign $band group y0 y1
                set distance [expr {$y < $y0 ? $y0 - $y : $y - $y1}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set foot [expr {$y < $y0 ? $y0 + $row_height : $y1 - 2 * $row_height}]
                    set nearest [list $distance $group $foot]
                }
            }
            lassign $nearest distance group foot
            set previous [lockup [$output getNet] [[$inst findITerm clk] getNet] $x $foot $group]
            incr tile_chains
        }
        set previous_kind $kind
        set previous_inst $inst
    }

    # the chain's end drives the port's buffer in place of its tie
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$previous_kind eq "flop"} {
        set previous [split_link $previous $previous_inst {*}[$driver getLocation]]
    }
    set driver_input [$driver findITerm A]
    set tie [$driver_input getNet]
    $driver_input disconnect
    release_tie $tie
    $driver_input connect $previous

    set length [expr {$flops + $tile_chains * $tile_length}]
    puts [format "chain %d: %d top flops, %d tile chains, %d flops, %d lockup latches" \
        $index $flops $tile_chains $length [expr {$latches - $chain_latches}]]
}
puts "tile chains of $tile_length flops, southern tile rows $south_rows, lockup latches $latches, link buffers $splits"

# lockups legalized into their fences
detailed_placement

# The links to and from the band slices and the lockups cross up to two thirds of the die, far beyond what a flop or
# a latch of the smallest size can drive within the slew limit. Repair buffers take their driver's fence.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/5_stitch.odb
write_verilog $build/5_stitch.v
