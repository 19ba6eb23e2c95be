source [file dirname [info script]]/platform.tcl

set build $::env(TOP_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $build/5_place.def

save_image -resolution 0.25 $build/5_place.png
