# fast and typical corners, regular and low threshold, as the slow corner in platform.tcl
foreach corner {FF TT} {
    set libs {}
    foreach vt {RVT LVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                           SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    set [string tolower $corner]_libs $libs
}
foreach lib [concat $ff_libs $tt_libs] {
    if {![file exists $lib]} {
        error "missing library $lib"
    }
}
set slvt_ff_libs {}
foreach group {AO_SLVT_FF_nldm_211120.lib.gz INVBUF_SLVT_FF_nldm_220122.lib.gz OA_SLVT_FF_nldm_211120.lib.gz
               SEQ_SLVT_FF_nldm_220123.lib SIMPLE_SLVT_FF_nldm_211120.lib.gz} {
    lappend slvt_ff_libs $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach lib $slvt_ff_libs {
    if {![file exists $lib]} {
        error "missing library $lib"
    }
}
