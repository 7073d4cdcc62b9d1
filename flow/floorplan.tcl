# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, SRAM row, pins, taps and grid of wpe
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_verilog $build/synth.v
link_design wpe
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The chip top reserves a fixed slot for each instance: a core of 4444 sites
# by 404 rows (239.976 x 109.080 um, 2.2:1) inside a margin of eight rows,
# which holds the pins and the ends of the M9 straps. The frozen netlist
# fills 63% of it at the start, and a netlist that leaves 62.5 to 63.5%
# stops the stage.
set core_margin   2.16
set row_height    0.27
set site_width    0.054
set core_width    [expr {4444 * $site_width}]
set core_height   [expr {404 * $row_height}]
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilisation [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilisation %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area $utilisation]
if {$utilisation < 62.5 || $utilisation > 63.5} {
    error [format "floorplan: starting utilisation %.2f%% is outside 62.5 to 63.5%% of the fixed core" $utilisation]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# Twelve macros along the south edge, group 0 under the west half and group 1
# under the east half. SRAMs 2s and 2s+1 of a slot form a pair: the west one
# is mirrored (MY) so that both face their pins, all on one edge, into one
# shared channel.
if {[llength $macros] != 12} {
    error "floorplan: expected 12 SRAMs, found [llength $macros]"
}

# A channel of 3.24 um takes the 2 x 139 pins of a pair up to M5, over the
# macros, and stays free of cells.
set channel    3.24
set halo       1.08
set sram       [[lindex $macros 0] getMaster]
set sram_w     [expr {double([$sram getWidth]) / $dbu}]
set pair_width [expr {2 * $sram_w + $channel}]
set half_width [expr {$core_width / 2}]
set gap        [expr {($half_width - 3 * $pair_width) / 3}]
if {$gap < 2 * $halo} {
    error [format "floorplan: the SRAM row needs %.2f um per half, the core gives %.2f" \
        [expr {3 * ($pair_width + 2 * $halo)}] $half_width]
}

# Group and SRAM index from the instance path, as in
# group[1].u_lane_group.sram[3].u_sram.u_macro.
proc sram_place {name} {
    set group ""
    set index ""
    foreach part [split $name "./"] {
        if {[regexp -nocase {group\D*(\d+)} $part -> number]} { set group $number }
        if {[regexp -nocase {(?:sram|ram)\D*(\d+)} $part -> number]} { set index $number }
    }
    if {$group eq "" || $index eq ""} { error "floorplan: no group or SRAM index in $name" }
    return [list $group $index]
}

set core_x $core_margin
set core_y $core_margin
foreach inst $macros {
    lassign [sram_place [$inst getName]] group index
    set pair [expr {$index / 2}]
    set x [expr {$core_x + $group * $half_width + $gap / 2 + $pair * ($pair_width + $gap)}]
    if {$index % 2 == 0} {
        set orient MY
    } else {
        set x [expr {$x + $sram_w + $channel}]
        set orient R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient
}

# Pin channels stay free of cells: a hard blockage between each mirrored
# macro and its neighbour to the east.
foreach west $macros {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    set east ""
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] > [$west_box xMax] && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} {
            set east $inst
        }
    }
    odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
        [[$east getBBox] xMin] [expr {[$west_box yMax] + round($halo * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North edge, from the west end, in the motion-estimation partition's order.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set north [concat [bus px_data 256] [bus px_region 12] [bus px_plane 2] [bus px_ref 2] \
               px_valid px_ready rec_ready rec_valid [bus rec_data 192]]

set west [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] \
              [bus hwdata 32] hready hreadyout [bus hrdata 32] hresp \
              clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]

# M5 tracks at 0.048 from 0.012, M4 tracks at 0.048 from 0.012
set pitch [expr {$core_width / [llength $north]}]
set i 0
foreach name $north {
    set x [expr {$core_x + ($i + 0.5) * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.216}]] \
        -pin_size {0.024 0.432} -force_to_die_boundary
    incr i
}

# West edge, from the north end: AHB, then clocks, reset and scan
set pitch [expr {$core_height / [llength $west]}]
set i 0
foreach name $west {
    set y [expr {$core_y + $core_height - ($i + 0.5) * $pitch}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list 0.216 $y] \
        -pin_size {0.432 0.024} -force_to_die_boundary
    incr i
}

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------
# Rows stop a halo short of the macros, and fragments too short for taps go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

source flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/floorplan.odb
write_def $build/floorplan.def
