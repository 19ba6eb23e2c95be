set platform $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# slow corner for setup, fast for hold, each with regular and low threshold cells
proc read_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set kit [string toupper $corner]
        foreach vt {RVT LVT} {
            foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                               OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                               SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
            }
        }
    }
}

# constraints: a name that matches nothing stops the run
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set unmatched [regexp -all -line {STA-\d+\].* not found} $messages]
    if {$unmatched > 0} {
        error "$::env(SDC_FILE): $unmatched constraints match nothing"
    }

    # The layout leaves scan_en and test_mode free, so shift paths are timed at the core clock and get the same
    # repair as functional ones, and scan_en gets a buffer tree. Sign-off holds them per mode.
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc load_design {input {corners ss}} {
    read_libraries $corners
    set path $::env(RESULTS_DIR)/$input
    if {[file extension $path] eq ".v"} {
        read_verilog $path
        link_design $::env(DESIGN)
    } else {
        read_db $path
    }
    read_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# unconstrained endpoints, missing port delays and loops stop the run
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set messages [utl::redirectStringEnd]
    if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup found faults in the constraints"
    }
}

# every supply pin of every cell on its net, and every supply shape joined to the block pins
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# worst slacks over all corners, paths at the corner that sets them
proc report_stage {name} {
    set report $::env(REPORTS_DIR)/$name.rpt
    set corners [lmap scene [sta::scenes] {$scene name}]
    report_worst_slack -max > $report
    report_tns -max >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_checks -path_delay max -scene [lindex $corners 0] -group_path_count 10 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -scene [lindex $corners end] -group_path_count 5 >> $report
    report_design_area >> $report
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
