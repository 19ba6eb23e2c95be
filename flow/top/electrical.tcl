source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)
set stage $::env(ELECTRICAL_STAGE)
set mode $::env(ELECTRICAL_MODE)

# routed netlist and the router's extraction, at the slow corner
foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_verilog $build/$stage.v
link_design rast_top
# another extraction of the same layout, such as the sign-off's, may stand in for the router's
read_spef [expr {[info exists ::env(ELECTRICAL_SPEF)] ? $::env(ELECTRICAL_SPEF) : "$build/$stage.spef"}]
set ::clock_tree_built 1
read_sdc $::env(ELECTRICAL_SDC)
set_propagated_clock [all_clocks]

# limits as the sign-off reads them
set report $build/${stage}_electrical_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 -no_line_splits > $report
report_check_types -max_slew -max_count 10 -digits 1 -no_line_splits > $build/${stage}_slews_$mode.rpt

set rows {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> pin]} {
        lappend rows $pin
    }
}
close $file
set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$count != [llength $rows]} {
    error "electrical: $count violations counted, but [llength $rows] read from $report"
}
set pins [lsort -unique $rows]
set file [open $build/${stage}_electrical_$mode.pins w]
puts $file [join $pins \n]
close $file
if {[info exists ::env(ELECTRICAL_PINS)]} {
    foreach pin [split [string trim [read [open $::env(ELECTRICAL_PINS)]]] \n] {
        puts [format "slew %s %.1f" $pin [get_property [get_pins $pin] slew_max]]
    }
}
puts "electrical: $count slew, capacitance and fanout violations in $stage, mode $mode"
