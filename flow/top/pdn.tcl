set build $::env(TOP_BUILD)

read_db $build/3_pins.odb
source $build/floorplan_sizes.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps in step with the placed tile columns, the first 2.8 um inside the first column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [lsort -integer -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rast_tile" ? [[$inst getBBox] xMin] : [continue]}}]]
set column_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / double([llength $columns] - 1) / $dbu}]
set m7_strap_pitch [expr {round($column_pitch / 2 * $dbu / 2) * 2.0 / $dbu}]
set m7_offset [expr {fmod([lindex $columns 0] / double($dbu) + 2.8 - $core_margin, $m7_strap_pitch)}]

# mesh and straps
# M8 and M9 carry only supply, so their mesh is dense. The M7 straps are the only supply wires on the
# signal layers over the tiles, so they are kept narrow and sparse.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -spacing 3.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.8 -spacing 3.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# The via stacks from the rails up to M7 keep one column of cuts. Wider stacks took enough of the bands'
# horizontal tracks in every strap column to overflow the south band.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1

# V8 cuts at the default pitch break the spacing rule in the merged GDS, so they are set to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rast_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
