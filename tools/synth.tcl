lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)

set_thread_count 8

# slow corner, regular and low threshold
foreach vt {RVT LVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# cells the layout can't use
# Scan flops come in after the floorplan, and only flops with a QN output have a scan twin, so DFFHQx4 is barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened tile is a macro of the top
if {$top eq "rast_top"} {
    read_rtl -blackbox rast_tile
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# clock gates as instantiated, also where an enable is constant
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v
