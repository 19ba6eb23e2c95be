source [file dirname [info script]]/platform.tcl

# a picture of one of the top's layouts, with the tiles as their abstracts
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
