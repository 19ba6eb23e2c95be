set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_LAYOUT)

# via resistance
# The technology LEF gives the cut layers no resistance, so extraction would count every via as a short. Each cut
# layer takes the kit's per-cut figure from its RC settings, given there in kilohms, as sign-off extracts them.
set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# the kit has one set of extraction rules, so this file serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_VIEWS)/$design.spef
