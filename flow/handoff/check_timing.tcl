set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit [string toupper $corner]

# the views as a chip team reads them
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                       OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                       SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach block $::env(HANDOFF_BLOCKS) {
    read_liberty $::env(HANDOFF_ROOT)/$block/${block}_$corner.lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
read_sdc $views/${design}_${mode}_${corner}.sdc

report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
puts [format "FIGURE setup_slack_%s_%s_ns %.6f" $mode $kit [expr {[worst_slack -max] / 1000.0}]]
puts [format "FIGURE hold_slack_%s_%s_ns %.6f" $mode $kit [expr {[worst_slack -min] / 1000.0}]]

# paths into the scan inputs
# The shift view once timed no path into the scan inputs of the flops behind a clock gate, so every scan input
# must end a path here.
if {$mode eq "shift"} {
    set scan_inputs [get_pins -quiet */SI]
    if {[llength $scan_inputs] == 0} {
        error "shift: no scan input pin in $design"
    }
    foreach delay {max min} {
        set ends {}
        foreach path [find_timing_paths -path_delay $delay -to $scan_inputs -group_path_count [llength $scan_inputs] \
                          -endpoint_path_count 1] {
            dict set ends [get_full_name [$path pin]] 1
        }
        puts "shift: $delay paths into [dict size $ends] of [llength $scan_inputs] scan inputs"
        if {[dict size $ends] != [llength $scan_inputs]} {
            puts "FAIL: shift: [expr {[llength $scan_inputs] - [dict size $ends]}] scan inputs end no $delay path"
            exit 1
        }
        report_checks -path_delay $delay -to $scan_inputs -digits 2
    }
}
