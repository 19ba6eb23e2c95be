# Parasitics of a routed layout, extracted as the sign-off extracts them
#
# Inputs from the environment: EXTRACT_DEF (routed DEF), EXTRACT_LEFS (LEFs of hardened blocks, may be empty),
# EXTRACT_SPEF (output). Runs in OpenROAD.
#
# The technology LEF gives the cut layers no resistance, so each cut layer takes the kit's per-cut figure from its RC
# settings, given there in kilohms. The kit has one set of extraction rules, so the file serves every corner.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "extract: no cut resistance in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) with $cuts cut resistances"
