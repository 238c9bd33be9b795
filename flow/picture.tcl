source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

# the grid would hide the cells
save_image -width $picture_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE)
