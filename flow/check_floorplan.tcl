set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc judge {ok text} {
    incr ::checks
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::micron}
}

# utilization and outline
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE BLOCK}} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100 * $cell_area / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION)
judge [expr {abs($utilization - $target) <= 2}] \
    [format "utilization %.1f%% within 2 points of %s%%" $utilization $target]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
judge [expr {$aspect <= 1.2}] [format "core %.2f x %.2f um, aspect %.3f at most 1.2" $core_width $core_height $aspect]

# keep-outs: the margin between core and die holds no cell
set margins [lmap value [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                              [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {microns $value}]
judge [expr {[lsort -unique $margins] eq [list $::env(CORE_MARGIN)]}] "core margin $margins um, set to $::env(CORE_MARGIN)"
set outside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
judge [expr {[llength $outside] == 0}] "no cell outside the core ([llength $outside] found: [lrange $outside 0 4])"
set unplaced [llength [lsearch -all [lmap inst [$block getInsts] {$inst getPlacementStatus}] NONE]]
judge [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"

# pin sides and layers
proc pin_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} { return [list north $layer] }
            if {[$box yMin] == [$die yMin]} { return [list south $layer] }
            if {[$box xMin] == [$die xMin]} { return [list west $layer] }
            if {[$box xMax] == [$die xMax]} { return [list east $layer] }
            return [list inside $layer]
        }
    }
    return [list unplaced none]
}

set groups [dict create \
    operand [list north $::env(IO_PLACER_V) {^win_(?!active$)}] \
    record [list south $::env(IO_PLACER_V) {^quad_}] \
    control [list west $::env(IO_PLACER_H) {^(clk|rst_n|hold|win_active|tile_row|tile_col|scan_|test_mode)}]]
set signal_pins 0
dict for {group rule} $groups {
    lassign $rule side layers pattern
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
            incr count
            lassign [pin_place $bterm] found layer
            if {$found ne $side || $layer ni $layers} {
                lappend wrong "[$bterm getName] $found $layer"
            }
        }
    }
    incr signal_pins $count
    judge [expr {$count > 0 && [llength $wrong] == 0}] "$count $group pins on the $side edge on $layers ([llength $wrong] elsewhere: [lrange $wrong 0 3])"
}
set signals [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
judge [expr {$signal_pins == $signals}] "$signal_pins of $signals signal pins belong to a group"
foreach supply {VDD VSS} {
    set layers [lsort -unique [lmap box [[[$block findBTerm $supply] getBPins] getBoxes] {[$box getTechLayer] getName}]]
    judge [expr {$layers eq {M6}}] "$supply pins on $layers, the grid's top layer M6"
}

# routing layers
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge [expr {$top <= [[$tech findLayer M6] getRoutingLevel]}] "signal routing ends on $::env(MAX_ROUTING_LAYER), M6 at most"
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
                lappend above [$net getName]
            }
        }
    }
}
judge [expr {[llength $above] == 0}] "no supply wire above M6 ([lsort -unique $above])"

# scan chains
# A chain is followed from scan_in through buffers and inverters to the SI pin of each flop and on to scan_out.
proc next_hops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            lappend found {*}[next_hops [$output getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set flops [lmap inst [$block getInsts] {expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
set plain [lmap inst $flops {expr {[string match SDF* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
judge [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain: [lrange $plain 0 3])"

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

set chains $::env(SCAN_CHAINS)
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
judge [expr {$scan_ports == $chains}] "$chains chains set, $scan_ports scan inputs"
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ending "broken"
    while {1} {
        set hops [next_hops $net]
        set scan_hops [lmap hop $hops {expr {[lindex $hop 0] eq "flop" || [string match scan_out* [[lindex $hop 1] getName]] ? $hop : [continue]}}]
        if {[llength $scan_hops] != 1} {
            set ending "[llength $scan_hops] branches after $length flops"
            break
        }
        lassign [lindex $scan_hops 0] kind object
        if {$kind eq "port"} {
            set ending [$object getName]
            break
        }
        if {[dict exists $visited [$object getName]]} {
            set ending "a loop at [$object getName]"
            break
        }
        dict set visited [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    judge [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to $ending"
    set roots [lsort -unique [lmap {name member} $visited {expr {$member == $chain ? [clock_root [[[$block findInst $name] findITerm CLK] getNet]] : [continue]}}]]
    judge [expr {[llength $roots] == 1}] "chain $chain keeps to one clock domain ($roots)"
}
judge [expr {[dict size $visited] == [llength $flops]}] "[dict size $visited] of [llength $flops] flops on a chain"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths balanced"

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
    exit 1
}
