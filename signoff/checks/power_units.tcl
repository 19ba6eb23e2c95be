source [file dirname [info script]]/common.tcl

# group table
# A table lists the units in the order of the report, each with its instance patterns. A cell goes to the first
# unit with a pattern that matches its name. Cells named by synthesis alone (traced) go by connectivity, cells in
# a block instance go to the block unit, and a cell that matches nothing goes to the leftover unit.
set units {}
set patterns [dict create]
set traced_patterns {}
set leftover ""
set block_unit ""

proc unit {name args} {
    if {$name in $::units} {
        error "unit \"$name\" listed twice"
    }
    lappend ::units $name
    dict set ::patterns $name $args
}

proc traced {unit args} {
    set ::leftover $unit
    set ::traced_patterns $args
}

proc blocks {unit} {
    set ::block_unit $unit
}

require_files $::env(CHECK_UNITS)
attempt "reading the group table $::env(CHECK_UNITS)" {source $::env(CHECK_UNITS)}
if {$leftover eq "" || $leftover ni $units} {
    judge 0 "$::env(CHECK_UNITS): the leftover unit of \"traced\" is not one of its units"
    finish
}
if {$::env(CHECK_BLOCKS) ne "" && $block_unit ni $units} {
    judge 0 "$::env(CHECK_UNITS): the level has blocks but the table gives them no unit"
    finish
}

set corners {ss tt}
read_cells $corners
set block_paths [load_flat $::env(CHECK_TOP) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_BLOCKS)]
read_routed_constraints $::env(CHECK_SDC)

set missing [missing_parasitics]
judge [expr {[llength $missing] == 0}] [missing_text $missing]

proc lookup {dictionary args} {
    if {[dict exists $dictionary {*}[lrange $args 0 end-1]]} {
        return [dict get $dictionary {*}[lrange $args 0 end-1]]
    }
    return [lindex $args end]
}

proc named_unit {name} {
    foreach unit $::units {
        foreach pattern [dict get $::patterns $unit] {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# cells by unit
# Every cell with a timing model is counted, so that the rows add up to the power report's total.
set cells [get_cells -hierarchical -filter "is_hierarchical == false && liberty_cell != NULL" *]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set unit_of [dict create]
set block_of [dict create]
set pending {}
set unmatched {}
set pattern_hits [dict create]
foreach cell $cells {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $block_paths} {
        dict set unit_of $name $block_unit
        dict set block_of $name [string range $name 0 [expr {$slash - 1}]]
        continue
    }
    set is_traced 0
    foreach pattern $traced_patterns {
        if {[string match $pattern $name]} {
            set is_traced 1
            break
        }
    }
    if {$is_traced} {
        lappend pending $name
        continue
    }
    set unit [named_unit $name]
    if {$unit eq ""} {
        lappend unmatched $name
        set unit $leftover
    }
    dict set unit_of $name $unit
    dict incr pattern_hits $unit
}

# The cells that synthesis numbered carry no unit in their names, so each goes to the unit of the nearest
# registers that its output reaches through logic and buffers: the first level of the search that holds a
# register decides, the unit with most registers at that level wins, and a tie goes to the unit listed first.
# A cell that reaches no register (it drives only block pins, ports or clock gates) goes to the unit of the
# nearest registers that drive it, by the same rule, and a cell with neither to the leftover unit.
# searches through a wide fanout stop after this many cells
set trace_limit 20000
set odb_block [ord::get_db_block]

proc neighbours {inst direction} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {$direction eq "forward" ? [$other isInputSignal] : [$other isOutputSignal]} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}

proc nearest_registers {inst direction} {
    global registers trace_limit
    set seen [dict create [string map {\\ {}} [$inst getName]] 1]
    set frontier [list $inst]
    set visited 0
    while {[llength $frontier] > 0 && $visited < $trace_limit} {
        set found {}
        set next {}
        foreach cell $frontier {
            foreach neighbour [neighbours $cell $direction] {
                # the layout database keeps the netlist's escapes in names, and the timer's names have none
                set name [string map {\\ {}} [$neighbour getName]]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                incr visited
                if {[dict exists $registers $name]} {
                    lappend found $name
                } elseif {[string first / $name] < 0 && ![[$neighbour getMaster] isSequential]} {
                    lappend next $neighbour
                }
            }
        }
        if {[llength $found] > 0} {
            return $found
        }
        set frontier $next
    }
    return {}
}

set ties 0
set register_units [dict create]
proc register_unit {names} {
    set count [dict create]
    foreach name $names {
        if {![dict exists $::register_units $name]} {
            set unit [named_unit $name]
            dict set ::register_units $name [expr {$unit eq "" ? $::leftover : $unit}]
        }
        dict incr count [dict get $::register_units $name]
    }
    set best ""
    set most 0
    set shared 0
    foreach unit $::units {
        if {![dict exists $count $unit]} {
            continue
        }
        if {[dict get $count $unit] > $most} {
            set best $unit
            set most [dict get $count $unit]
            set shared 0
        } elseif {[dict get $count $unit] == $most} {
            set shared 1
        }
    }
    incr ::ties $shared
    return $best
}

set by_loads 0
set by_drivers 0
set by_neither 0
set trace_start [clock seconds]
foreach name $pending {
    set inst [$odb_block findInst $name]
    if {$inst eq "NULL"} {
        judge 0 "traced cell $name is not in the layout database"
        finish
    }
    set reached [nearest_registers $inst forward]
    if {[llength $reached] > 0} {
        set unit [register_unit $reached]
        incr by_loads
    } else {
        set reached [nearest_registers $inst backward]
        if {[llength $reached] > 0} {
            set unit [register_unit $reached]
            incr by_drivers
        } else {
            set unit $leftover
            incr by_neither
        }
    }
    dict set unit_of $name $unit
}
set attribution [format "%d cells by name, %d traced: %d by the registers they reach, %d by the registers that drive\
    them, %d by neither; %d ties; %d cells matched no pattern; %d s" [expr {[llength $cells] - [llength $pending]}] \
    [llength $pending] $by_loads $by_drivers $by_neither $ties [llength $unmatched] [expr {[clock seconds] - $trace_start}]]
puts "note: $attribution"
if {[llength $unmatched] > 0} {
    puts "note: cells that matched no pattern went to $leftover, such as [join [lrange $unmatched 0 4] {, }]"
}
foreach unit $units {
    if {[llength [dict get $patterns $unit]] > 0 && ![dict exists $pattern_hits $unit]} {
        puts "note: the patterns of $unit match no cell"
    }
}

set cell_count [dict create]
dict for {name unit} $unit_of {
    dict incr cell_count $unit
}

# power of every cell, summed by unit and by block instance
proc unit_power {corner} {
    global cells unit_of block_of
    set text [report_text [list report_power -corner $corner -digits 6 -format json -instances $cells]]
    set entries [regexp -all -inline \
        {"name": "((?:[^"\\]|\\.)*)",\s*"internal": \S+,\s*"switching": \S+,\s*"leakage": \S+,\s*"total": ([-+0-9.eE]+)} $text]
    if {[llength $entries] != 3 * [llength $cells]} {
        return {}
    }
    set sums [dict create]
    foreach {match raw watts} $entries {
        set name [string map {\\ {}} $raw]
        if {![dict exists $unit_of $name]} {
            return {}
        }
        dict set sums unit [dict get $unit_of $name] [expr {[lookup $sums unit [dict get $unit_of $name] 0.0] + $watts}]
        if {[dict exists $block_of $name]} {
            set path [dict get $block_of $name]
            dict set sums block $path [expr {[lookup $sums block $path 0.0] + $watts}]
        }
    }
    return $sums
}

set scope $::env(CHECK_SCOPE)
set min_annotated $::env(CHECK_MIN_ANNOTATED_PCT)
set loads {}
set power [dict create]
set primitives [dict create]
set span_ns [dict create]
foreach entry $::env(CHECK_ACTIVITY) {
    lassign [split $entry =] load vcd log
    require_files $vcd
    set span [window $log]
    set step [time_step $vcd]
    if {$span eq "" || $step eq ""} {
        continue
    }
    lassign $span start end
    lappend loads $load
    dict set span_ns $load [expr {$end - $start}]

    # primitives of the run, as the testbench counted them
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[regexp -line {^(?:stream|counters): (\d+) primitives} $text -> count]} {
        dict set primitives $load $count
    } else {
        judge 0 "$log: no primitive count"
    }

    attempt "reading $vcd" {
        read_vcd -nets -scope $scope -begin_time [expr {round($start / $step)}] -end_time [expr {round($end / $step)}] $vcd
    }
    lassign [annotated_share] share pins
    judge [expr {$share >= $min_annotated}] [format "%s load, %.1f to %.1f ns: activity on %.1f%% of %d pins, at least %s%%" \
        $load $start $end $share $pins $min_annotated]

    foreach corner $corners {
        set total [total_watts $corner]
        set sums [unit_power $corner]
        if {$total eq "" || $sums eq ""} {
            judge 0 "$load load at [string toupper $corner]: the power report could not be read"
            continue
        }
        set sum 0.0
        dict for {unit watts} [dict get $sums unit] {
            set sum [expr {$sum + $watts}]
        }
        dict set power $load $corner [dict create total $total sum $sum units [dict get $sums unit] \
            blocks [lookup $sums block {}]]
        set difference [expr {1e3 * ($sum - $total)}]
        judge [expr {abs($sum - $total) <= 1e-4 * $total}] [format \
            "%s load at %s: units sum to %.4f mW against the total of %.4f mW, %+.4f mW" $load \
            [string toupper $corner] [expr {1e3 * $sum}] [expr {1e3 * $total}] $difference]
    }
}

# report
# A figure that a failed item left out is shown as "-".
proc milliwatts {load corner {unit ""}} {
    if {![dict exists $::power $load $corner]} {
        return -
    }
    if {$unit eq ""} {
        return [format %.3f [expr {1e3 * [dict get $::power $load $corner sum]}]]
    }
    format %.3f [expr {1e3 * [lookup [dict get $::power $load $corner units] $unit 0.0]}]
}

proc share {part whole} {
    if {![string is double -strict $part] || ![string is double -strict $whole] || $whole <= 0} {
        return -
    }
    format %.1f%% [expr {100.0 * $part / $whole}]
}

proc per_primitive {milliwatts load} {
    if {![string is double -strict $milliwatts] || [lookup $::primitives $load 0] == 0} {
        return -
    }
    format %.2f [expr {$milliwatts * [dict get $::span_ns $load] / [dict get $::primitives $load]}]
}

set report [open $::env(CHECK_REPORT) w]
proc emit {text} {
    puts $::report $text
    puts $text
}

emit "Power by unit of $::env(CHECK_TOP), from the routed netlists, parasitics and the testbench's activity"
emit ""
emit "Attribution: $attribution"
emit ""
set ratio [expr {"full" in $loads && "partial" in $loads}]
set energy [expr {[lookup $primitives partial 0] > 0}]
foreach corner $corners {
    emit "[string toupper $corner], mW"
    set head [format "%-44s %7s" unit cells]
    foreach load $loads {
        append head [format " %9s" $load]
    }
    if {$ratio} {
        append head [format " %12s" partial/full]
    }
    if {$energy} {
        append head [format " %14s" "pJ/primitive"]
    }
    emit $head
    foreach unit [concat $units [list ""]] {
        set line [format "%-44s %7d" [expr {$unit eq "" ? "sum of units" : $unit}] \
            [expr {$unit eq "" ? [llength $cells] : [lookup $cell_count $unit 0]}]]
        foreach load $loads {
            append line [format " %9s" [milliwatts $load $corner $unit]]
        }
        if {$ratio} {
            append line [format " %12s" [share [milliwatts partial $corner $unit] [milliwatts full $corner $unit]]]
        }
        if {$energy} {
            append line [format " %14s" [per_primitive [milliwatts partial $corner $unit] partial]]
        }
        emit $line
    }
    set line [format "%-44s %7s" "power report total" ""]
    foreach load $loads {
        if {[dict exists $power $load $corner]} {
            append line [format " %9.3f" [expr {1e3 * [dict get $power $load $corner total]}]]
        } else {
            append line [format " %9s" -]
        }
    }
    emit $line
    emit ""
}

if {[llength $block_paths] > 0} {
    emit "$block_unit one by one, SS, mW"
    set head [format "%-44s" instance]
    foreach load $loads {
        append head [format " %9s" $load]
    }
    emit $head
    foreach path [lsort $block_paths] {
        set line [format "%-44s" $path]
        foreach load $loads {
            if {[dict exists $power $load ss]} {
                append line [format " %9.3f" [expr {1e3 * [lookup [dict get $power $load ss blocks] $path 0.0]}]]
            } else {
                append line [format " %9s" -]
            }
        }
        emit $line
    }
    emit ""
}

foreach load $loads {
    if {[lookup $primitives $load 0] > 0} {
        emit [format "%s load: %d primitives in %.1f ns, %.3f ns each" $load [dict get $primitives $load] \
            [dict get $span_ns $load] [expr {[dict get $span_ns $load] / [dict get $primitives $load]}]]
    }
}
close $report
finish
