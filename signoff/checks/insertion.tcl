source [file dirname [info script]]/common.tcl

set limit $::env(CHECK_INSERTION_PS)
read_cells ss
set blocks [load_flat $::env(CHECK_TOP) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_BLOCKS)]
read_routed_constraints $::env(CHECK_SDC)

set missing [missing_parasitics]
judge [expr {[llength $missing] == 0}] [missing_text $missing]

# the tile's flops: inside the block copies at the top, every flop in the tile itself
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        continue
    }
    set name [get_full_name $pin]
    if {[llength $blocks] == 0 || [lsearch -exact $blocks [lindex [split $name /] 0]] >= 0} {
        lappend sinks $pin
    }
}
judge [expr {[llength $sinks] > 0}] "[llength $sinks] flops of [expr {[llength $blocks] ? "[llength $blocks] block copies" : $::env(CHECK_TOP)}] timed"
if {[llength $sinks] == 0} {
    finish
}

# latest and earliest rising clock edge at their clock pins, derates included
set latest {0 none}
set earliest {1e9 none}
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
    }
}
lassign $latest late late_pin
lassign $earliest early early_pin
puts [format "note: earliest clock arrival at SS %.1f ps at %s" $early $early_pin]
judge [expr {$late <= $limit}] [format "latest clock arrival at SS %.1f ps at %s, at most %s ps" $late $late_pin $limit]
puts [format "FIGURE clock_insertion_ps %.1f" $late]
finish
