source [file dirname [info script]]/common.tcl

set corners {ss tt}
read_cells $corners
load_flat $::env(CHECK_TOP) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_BLOCKS)
read_routed_constraints $::env(CHECK_SDC)

set missing [missing_parasitics]
judge [expr {[llength $missing] == 0}] [missing_text $missing]

set scope $::env(CHECK_SCOPE)
set min_annotated $::env(CHECK_MIN_ANNOTATED_PCT)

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
    lassign [annotated_share] share pins
    judge [expr {$share >= $min_annotated}] [format "%s load, %.1f to %.1f ns: activity on %.1f%% of %d pins, at least %s%%" \
        $load $start $end $share $pins $min_annotated]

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
