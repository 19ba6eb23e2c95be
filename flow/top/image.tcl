source [file dirname [info script]]/platform.tcl

# a picture of one of the top's layouts, with the tiles as their abstracts
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# The supply nets and M7 to M9 are hidden: the column trunks cover the tiles on M7, and the tile outlines, the
# channels and the bands show below them.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE_FILE)
