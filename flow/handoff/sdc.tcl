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

# leaf loads of a port's net as {pin value}, through buffers and inverters
proc constant_loads {port value} {
    set loads {}
    set waiting [list [list [get_nets -of_objects [get_ports $port]] $value]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting next]
        lassign $next net level
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {[get_property $master is_buffer]} {
                lappend waiting [list $output $level]
            } elseif {[get_property $master is_inverter]} {
                lappend waiting [list $output [expr {!$level}]]
            } else {
                lappend loads [list $pin $level]
            }
        }
    }
    return $loads
}

proc passes_clock {pin} {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 1
        }
    }
    return 0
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

    # A clock gate whose test enable is a constant 1 passes only the falling clock edge in OpenSTA, which then
    # takes the gate's arc conditioned on that enable in place of its default arcs. Flops behind the gate launch
    # and capture nothing, and no shift path reaches their scan inputs. The port's constant therefore goes on its
    # other loads, and the test enables are left free. The gates pass the clock either way. The port holds still
    # in this mode, so its paths to the test enables are false.
    if {[regexp {^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        set loads [constant_loads $port $value]
        set gates [lmap load $loads {
            lassign $load pin level
            if {$level != 1 || ![passes_clock $pin]} continue
            set pin
        }]
        if {[llength $gates] > 0} {
            lappend resolved "# $port at $value, with the test enables of [llength $gates] clock gates left free"
            foreach load $loads {
                lassign $load pin level
                if {$pin ni $gates} {
                    lappend resolved [format "set_case_analysis %d \[get_pins {%s}\]" $level [get_full_name $pin]]
                }
            }
            foreach pin $gates {
                lappend resolved [format "set_false_path -from \[get_ports {%s}\] -to \[get_pins {%s}\]" $port \
                    [get_full_name $pin]]
            }
            continue
        }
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
