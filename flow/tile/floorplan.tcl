source $::env(FLOW_DIR)/scripts/load.tcl
load_design 1_synth.v
check_constraints

# port buffers come first, so that the core is sized for them
buffer_ports

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# cell area once every flop has its scan twin
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        set master [$db findMaster SDFH$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {double($cell_area) / $micron / $micron}]

# core from the utilization target, in whole sites and rows
foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]
set sites [expr {int(ceil($core_width * $micron / [$site getWidth]))}]
set rows [expr {int(ceil($core_height * $micron / [$site getHeight]))}]
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
    set sites $::env(CORE_SITES)
    set rows $::env(CORE_ROWS)
}
set core_width [expr {double($sites * [$site getWidth]) / $micron}]
set core_height [expr {double($rows * [$site getHeight]) / $micron}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, core %d sites x %d rows, %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $sites $rows $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M5 tracks share the M3 offset, so that the top's mirrored tiles keep their pins on its tracks
set block [ord::get_db_block]
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
odb::dbTrackGrid_destroy $m5
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# taps and row ends
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_1_floorplan
