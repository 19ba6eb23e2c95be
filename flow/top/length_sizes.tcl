# length repair buffers
# The length repair strings the smallest buffers along long nets, and the clock tree stage's repair can move
# them apart again, so that one BUFx2 drove 36 fF of wire. Each one then takes the next size while a load of its
# net reads a slew over the bound. The test nets count too: scan_en and test_mode are free while this runs,
# because under their case analysis the router's timer reads a fraction of the slew that the sign-off reads on
# their wires (222 against 402 ps at one pin, run r79). Placed wires are estimated again once the case analysis
# is lifted, since the estimate leaves constant nets without wire.
proc size_length_buffers {bound {estimate 0}} {
    set db [ord::get_db]
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {$estimate} {
        estimate_parasitics -placement
    }
    set raised_total 0
    for {set pass 1} {$pass <= [llength $ladder]} {incr pass} {
        set raised 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match max_length* [$inst getName]]
                || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> size flavor]} {
                continue
            }
            set step [lsearch -exact $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} {
                continue
            }
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] \
                             -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $bound} {
                $inst swapMaster [$db findMaster [lindex $ladder $step+1]_ASAP7_75t_$flavor]
                incr raised
            }
        }
        incr raised_total $raised
        if {$raised == 0} {
            break
        }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$estimate} {
        estimate_parasitics -placement
    }
    puts "length repair buffers: $raised_total raised to hold $bound ps at their loads"
    return $raised_total
}
