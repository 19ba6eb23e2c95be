set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit [string toupper $corner]

# cells and blocks at this corner only
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                       OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                       SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $views/$design.spef

set source constraints/${design}_${mode}.sdc
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]
set written $views/${design}_${mode}_${corner}.sdc
write_sdc -no_timestamp $written.raw

# clock arrival at a register clock pin, {early late} for the rising edge of its clock
proc rising_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    list $early $late
}

# port budgets as numbers
# The sign-off's constraints count each budget from the clock arrival at a reference register, which only the
# session that built the tree can find. Each delay takes that arrival at this corner instead. The sign-off's timer
# gives a setup check the late arrival at the reference pin and a hold check the early one, outputs included, so
# -max delays take the late arrival and -min delays the early one.
set file [open $written.raw]
set lines [split [read $file] \n]
close $file
set arrivals {}
set resolved {}
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (.*)$}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {![regexp $pattern $line -> command delay clock side options pin ports]} {
        lappend resolved $line
        continue
    }
    if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [rising_arrival $pin $clock]
    }
    lassign [dict get $arrivals $pin] early late
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
        set delay [expr {$delay + $shift}]
    } else {
        set delay [expr {$delay - $shift}]
    }
    lappend resolved [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $delay $clock $side $options $ports]
}

set file [open $written w]
puts $file "# $design in mode $mode at [string toupper $corner], written by flow/handoff/sdc.tcl from $source on the routed layout"
puts $file "# times in ps, capacitances in fF"
dict for {pin times} $arrivals {
    puts $file [format "# port delays include the clock arrival at %s, %.4f early and %.4f late" $pin {*}$times]
}
puts $file [join $resolved \n]
close $file
file delete $written.raw
