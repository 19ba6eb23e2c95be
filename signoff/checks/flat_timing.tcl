source [file dirname [info script]]/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_cells $corner
set blocks [load_flat $::env(CHECK_TOP) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_BLOCKS)]
read_routed_constraints $::env(CHECK_SDC)

set missing [missing_parasitics]
judge [expr {[llength $missing] == 0}] "[missing_text $missing], [llength $blocks] block copies read"

# worst endpoint of one side, over every path group
proc worst {side} {
    set text [report_text [list report_checks -path_delay $side -format end -group_path_count 1]]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            if {$found eq "" || $slack < [lindex $found 0]} {
                set found [list $slack $endpoint]
            }
        }
    }
    return $found
}

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set found [worst $side]
    if {$found eq ""} {
        judge 0 "$mode $check at [string toupper $corner]: no path found"
        continue
    }
    lassign $found slack endpoint
    judge [expr {$slack >= 0}] "$mode $check at [string toupper $corner]: worst slack $slack ps at $endpoint"
    puts "FIGURE flat_${check}_${mode}_${corner}_ps $slack"
}
finish
