source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::env(RESULTS_DIR)/5_2_route.odb
set views $::env(RESULTS_DIR)/views

# functional constraints without the ports' driving cells
# A driving cell of the slow library would be counted into every arc of the model at every corner, and hide hold
# at the top.
set file [open $::env(SDC_FILE)]
set text [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set file [open $views/$::env(DESIGN)_views.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN)_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route.spef

write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
