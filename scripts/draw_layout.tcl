# ----------------------------------------------------------------------------
# draw_layout.tcl   Picture of a layout DEF for the README and reviews
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set def      $::env(LAYOUT_DEF)
set image    $::env(LAYOUT_IMAGE)
set width    2400
if {[info exists ::env(LAYOUT_WIDTH)]} { set width $::env(LAYOUT_WIDTH) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def

# Cells and macros over the pins; the grid and rails would hide them
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
