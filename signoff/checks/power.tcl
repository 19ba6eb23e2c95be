source [file dirname [info script]]/common.tcl

set corners {ss tt}
read_cells $corners
load_flat $::env(CHECK_TOP) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_BLOCKS)
read_routed_constraints $::env(CHECK_SDC)

set missing [missing_parasitics]
judge [expr {[llength $missing] == 0}] [missing_text $missing]

set scope $::env(CHECK_SCOPE)
set min_annotated $::env(CHECK_MIN_ANNOTATED_PCT)

# the load's window, as the testbench printed it
proc window {log} {
    require_files $log
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![regexp -line {^BENCH PASS$} $text]} {
        judge 0 "$log: the testbench run did not pass"
        return {}
    }
    if {![regexp -line {^FIGURE load_start_ns (\S+)} $text -> start] || ![regexp -line {^FIGURE load_end_ns (\S+)} $text -> end]} {
        judge 0 "$log: no load window"
        return {}
    }
    return [list $start $end]
}

# the dump's time step in nanoseconds
proc time_step {vcd} {
    set stream [open $vcd]
    set head [read $stream 4096]
    close $stream
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> count unit]} {
        judge 0 "$vcd: no timescale"
        return {}
    }
    expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}
}

proc total_watts {corner} {
    set text [report_text [list report_power -corner $corner -digits 4]]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        return {}
    }
    return $total
}

set power [dict create]
foreach entry $::env(CHECK_ACTIVITY) {
    lassign [split $entry =] load vcd log
    require_files $vcd
    set span [window $log]
    set step [time_step $vcd]
    if {$span eq "" || $step eq ""} {
        continue
    }
    lassign $span start end

    # pins with activity of their own
    attempt "reading $vcd" {
        read_vcd -nets -scope $scope -begin_time [expr {round($start / $step)}] -end_time [expr {round($end / $step)}] $vcd
    }
    set text [report_text report_activity_annotation]
    set annotated 0
    set unannotated 0
    foreach line [split $text \n] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            incr unannotated $count
        } elseif {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
            incr annotated $count
        }
    }
    set share [expr {$annotated + $unannotated ? 100.0 * $annotated / ($annotated + $unannotated) : 0}]
    judge [expr {$share >= $min_annotated}] [format "%s load, %.1f to %.1f ns: activity on %.1f%% of %d pins, at least %s%%" \
        $load $start $end $share [expr {$annotated + $unannotated}] $min_annotated]

    foreach corner $corners {
        set watts [total_watts $corner]
        if {$watts eq ""} {
            judge 0 "$load load at [string toupper $corner]: no power report"
            continue
        }
        dict set power $load $corner $watts
        puts [format "FIGURE power_%s_%s_mw %.3f" $load $corner [expr {1e3 * $watts}]]
    }
}

# shares of full-load power, judged at SS
foreach {load limit} [list idle $::env(CHECK_IDLE_MAX_PCT) partial $::env(CHECK_PARTIAL_MAX_PCT)] {
    if {![dict exists $power $load ss] || ![dict exists $power full ss]} {
        judge 0 "$load share of full load: a power figure is missing"
        continue
    }
    foreach corner $corners {
        set share [expr {100.0 * [dict get $power $load $corner] / [dict get $power full $corner]}]
        set text [format "%s load at %s: %.3f mW, %.1f%% of full load" $load [string toupper $corner] \
            [expr {1e3 * [dict get $power $load $corner]}] $share]
        if {$corner eq "ss"} {
            judge [expr {$share <= $limit}] "$text, at most $limit%"
            puts [format "FIGURE %s_share_pct %.1f" $load $share]
        } else {
            puts "note: $text"
        }
    }
}
finish
