set platform $::env(PLATFORM_DIR)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set slow_libs {}
# slow corner, regular and low threshold
foreach vt {RVT LVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

# slow corner, super-low threshold, read only by the routed ECO, so that its setup repair can swap the cells of the
# last near misses while the share stays far below the aim
set slvt_slow_libs {}
foreach group {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    lappend slvt_slow_libs $platform/lib/NLDM/asap7sc7p5t_$group
}
