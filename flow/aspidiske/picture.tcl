# ----------------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(PICTURE_LEVEL)
set def_file $::env(PICTURE_DEF)
set image    $::env(PICTURE_IMAGE)

source $flow_dir/common/settings.tcl
source $flow_dir/$level/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
read_def $def_file

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
# Without the GUI, display settings are taken only through save_image,
# one at a time, and they stay set. The first two calls hide the supply
# nets, and the last one draws the picture. Cells are drawn only at a
# fine resolution, so the picture is scaled down afterwards.

save_image -width 200 -display_option {Nets/Power false} $image
save_image -width 200 -display_option {Nets/Ground false} $image
save_image -width 2800 -display_option {Tracks/Pref false} $image
