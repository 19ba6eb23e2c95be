set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set kit [string toupper $corner]

# one corner in this session, or the fast view takes the slow corner's clock-to-output
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                       OA_${vt}_${kit}_nldm_211120.lib.gz SEQ_${vt}_${kit}_nldm_220123.lib \
                       SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty -corner $corner $::env(TILE_VIEWS)/rast_tile_$corner.lib
read_db $build/8_ports.odb
set views $build/views

# functional constraints without the ports' driving cells
# A driving cell would be counted into every arc of the model.
set file [open $::env(TOP_SDC)]
set text [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
file mkdir $views
set file [open $views/rast_top_views.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $views/rast_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/8_ports.spef

write_timing_model -corner $corner -library_name rast_top_$corner $views/rast_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rast_top.lef
}
