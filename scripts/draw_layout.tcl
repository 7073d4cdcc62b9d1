# ----------------------------------------------------------------------------
# draw_layout.tcl   Picture of a layout DEF for the README and reviews
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set def      $::env(LAYOUT_DEF)
set image    $::env(LAYOUT_IMAGE)
set width    2400
if {[info exists ::env(LAYOUT_WIDTH)]} { set width $::env(LAYOUT_WIDTH) }

source scripts/views.tcl
read_kit_lefs $platform
read_def $def

# Cells and macros over the pins; the grid and rails would hide them
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
