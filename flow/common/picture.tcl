# Picture of a saved layout, drawn by OpenROAD from its DEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

foreach lef $lef_files {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the supply grid, which would hide them
# The viewer skips cells that would come out about a pixel wide, so a picture of a large die is drawn
# wider (PICTURE_WIDTH) and scaled down afterwards.
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
