source $::env(FLOW_DIR)/scripts/load.tcl
load_design 2_3_pdn.odb

# broadcast operands on the north edge, records on the south edge, control on the west edge
# The west edge faces the pair channel. Tiles in columns 0 and 2 are mirrored at the top, so their control pins
# face the same channel as their neighbours'.
# Every pin keeps its place in the tile of release 1.0, where the top's trunks, records and repeaters were
# closed. The pin placer chose them from the netlist, and moved most of them when the stages changed, which
# took the top's placement far from its closure.
source [file dirname [info script]]/pin_places.tcl

set placed {}
foreach {name layer x y width height} [concat {*}$pin_places] {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    lappend placed $name
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "ports without a place: [join $missing {, }]"
}

save_stage 2_4_pins
