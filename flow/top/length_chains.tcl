source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)
set stage $::env(ELECTRICAL_STAGE)

foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_verilog $build/$stage.v
link_design rast_top
read_spef $build/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set scene [lindex [sta::scenes] 0]

proc driver_of {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        return $pin
    }
    return ""
}

# one row for each net of a length repair chain, from the net that the repair cut to the chain's last buffer's
set chains {}
foreach inst [get_cells max_length*] {
    set input [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
    set driver [driver_of $input]
    if {$driver eq "" || ![string match max_length* [get_full_name [$driver instance]]]} {
        lappend chains $input
    }
}
set file [open $build/${stage}_length_chains.tsv w]
puts $file "chain\tstage\tnet\tdriver\tdriver_cell\twire_ff\tpin_ff\tloads\tworst_load_slew_ps\tworst_load"
set chain 0
foreach head $chains {
    set net $head
    set step 0
    while {$net ne ""} {
        set driver [driver_of $net]
        set cell [expr {$driver eq "" ? "port" : [get_property [$driver instance] ref_name]}]
        set worst 0.0
        set worst_pin ""
        set next ""
        set loads [get_pins -of_objects $net -filter "direction == input"]
        foreach pin $loads {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {[string match max_length* [get_full_name [$pin instance]]]} {
                set next [get_nets -of_objects [get_pins [get_full_name [$pin instance]]/Y]]
            }
        }
        puts $file [format "%d\t%d\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%s" $chain $step [get_full_name $net] \
            [expr {$driver eq "" ? "" : [get_full_name $driver]}] $cell [expr {1e15 * [$net wire_capacitance $scene max]}] \
            [expr {1e15 * [$net pin_capacitance $scene max]}] [llength $loads] $worst $worst_pin]
        set net $next
        incr step
    }
    incr chain
}
close $file
puts "length chains: $chain chains of [llength [get_cells max_length*]] buffers in $stage"
