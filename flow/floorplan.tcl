# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, SRAMs, pins, taps and grid of the block
# ----------------------------------------------------------------------------
source flow/setup.tcl
set top $::env(DESIGN_TOP)
read_verilog $build/synth.v
link_design $top
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each core is a whole number of sites by rows inside a margin of eight rows,
# which holds the pins and the ends of the M9 straps. The frozen netlist
# fills 63% of it at the start, and a netlist that leaves 62.5 to 63.5%
# stops the stage.
set core_margin   2.16
set row_height    0.27
set site_width    0.054
switch $top {
    wpe -
    wpe_w128 {
        # The chip top reserves a fixed slot for each instance: 239.976 x
        # 109.080 um, 2.2:1. The wide derivative drops into the same slot.
        set core_sites 4444
        set core_rows  404
    }
    wpe_g3 {
        # From the first synthesis: cells 11,053.7 um2 and 18 macros
        # 12,640.3 um2 need 37,609 um2 of core at 63%, 287.65 x 130.75 um
        # at 2.2:1. The nearest whole rows and sites at 2.2:1 give
        # 287.496 x 130.680 um and 63.07%.
        set core_sites 5324
        set core_rows  484
    }
    default {
        error "floorplan: no outline for $top"
    }
}
set core_width    [expr {$core_sites * $site_width}]
set core_height   [expr {$core_rows * $row_height}]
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
    error [format "floorplan: starting utilisation %.2f%% is outside 62.5 to 63.5%% of the core" $utilisation]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Six 256x64 macros a lane group, or three 256x128 in wpe_w128. Two
# neighbours form a pair: the west one is mirrored (MY) so that both face
# their pins, all on one edge, into one shared channel.

# Group and SRAM index from the instance path, as in
# group[1].u_lane_group.sram[3].u_sram.u_macro or
# u_core.group[1].u_lane_group.wide_sram[2].u_sram.u_macro.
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

set group_names {}
foreach inst $macros {
    lappend group_names [lindex [sram_place [$inst getName]] 0]
}
set group_count [llength [lsort -unique $group_names]]
if {[llength $macros] != $srams_per_group * $group_count} {
    error "floorplan: expected $srams_per_group SRAMs for each of $group_count groups, found [llength $macros]"
}

# A channel of 3.24 um takes the 2 x 139 pins of a pair up to M5, over the
# macros, and stays free of cells.
set channel    3.24
set halo       1.08
set sram       [[lindex $macros 0] getMaster]
set sram_w     [expr {double([$sram getWidth]) / $dbu}]
set sram_h     [expr {double([$sram getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_w + $channel}]
set core_x     $core_margin
set core_y     $core_margin

proc place_sram {inst x y orient} {
    global site_width
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# The groups named, each over an equal share of the span from x0, in a row
# along the south edge of the core with its three pairs spread evenly
proc south_row {names x0 span} {
    global macros core_y sram_w channel pair_width halo
    set share [expr {$span / [llength $names]}]
    set gap   [expr {($share - 3 * $pair_width) / 3}]
    if {$gap < 2 * $halo} {
        error [format "floorplan: the SRAM row needs %.2f um per group, the core gives %.2f" \
            [expr {3 * ($pair_width + 2 * $halo)}] $share]
    }
    foreach inst $macros {
        lassign [sram_place [$inst getName]] group index
        set slot [lsearch -exact $names $group]
        if {$slot < 0} continue
        set pair [expr {$index / 2}]
        set x [expr {$x0 + $slot * $share + $gap / 2 + $pair * ($pair_width + $gap)}]
        if {$index % 2 == 0} {
            place_sram $inst $x $core_y MY
        } else {
            place_sram $inst [expr {$x + $sram_w + $channel}] $core_y R0
        }
    }
}

# Macros along the south edge from x0 to the east, each entry {group index
# orientation}. A macro facing east (MY) and a neighbour facing west (R0)
# share a channel, and backs stand two halos apart.
proc sram_line {entries x0} {
    global macros core_y sram_w channel halo
    set x $x0
    set previous ""
    foreach entry $entries {
        lassign $entry group index orient
        if {$previous eq "MY" && $orient eq "R0"} {
            set x [expr {$x + $channel}]
        } elseif {$previous ne ""} {
            set x [expr {$x + 2 * $halo}]
        }
        set placed 0
        foreach inst $macros {
            if {[sram_place [$inst getName]] ne [list $group $index]} continue
            place_sram $inst $x $core_y $orient
            incr placed
        }
        if {$placed != 1} { error "floorplan: $placed SRAMs for group $group, index $index" }
        set x [expr {$x + $sram_w}]
        set previous $orient
    }
    return $x
}

# A group in two columns from x0, pair s at height s from the south edge,
# the pairs as close as their halos allow, in whole rows
proc sram_columns {name x0} {
    global macros core_y sram_w sram_h channel halo row_height
    set pitch [expr {ceil(($sram_h + 2 * $halo) / $row_height) * $row_height}]
    foreach inst $macros {
        lassign [sram_place [$inst getName]] group index
        if {$group != $name} continue
        set y [expr {$core_y + ($index / 2) * $pitch}]
        if {$index % 2 == 0} {
            place_sram $inst $x0 $y MY
        } else {
            place_sram $inst [expr {$x0 + $sram_w + $channel}] $y R0
        }
    }
}

set supply_ring 0
switch $top {
    wpe {
        # Group 0 under the west half, group 1 under the east half
        south_row {0 1} $core_x $core_width
    }
    wpe_g3 {
        # Eighteen macros need 301 um of row, more than the core's width, so
        # group 2 stands apart. MACRO_PLAN chooses where.
        set plan A
        if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} { set plan $::env(MACRO_PLAN) }
        set column_x [expr {floor(($core_x + $core_width - $pair_width) / $site_width) * $site_width}]
        switch $plan {
            A {
                # Groups 0 and 1 under the west and the centre, group 2 in
                # two columns against the east edge, which has no pins
                south_row {0 1} $core_x [expr {$column_x - $core_x}]
                sram_columns 2 $column_x
            }
            B {
                # Groups 1 and 0 swapped in the south row, so that group 0's
                # macros stand under the centre, where plan A's placement
                # puts group 0's candidate rows
                south_row {1 0} $core_x [expr {$column_x - $core_x}]
                sram_columns 2 $column_x
            }
            default {
                error "floorplan: no macro plan $plan for $top"
            }
        }

        # The grid reaches the columns through a ring (pdn.tcl).
        set supply_ring 1
    }
    wpe_w128 {
        # Six 84 um macros leave about 24 um of rows above them and take
        # 114.4 um of the south edge with their channels. MACRO_PLAN chooses
        # where they stand.
        set plan A
        if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} { set plan $::env(MACRO_PLAN) }
        set east_end [expr {$core_x + $core_width}]
        switch $plan {
            A {
                # Together in the south-east under the record pins, group 1's
                # three at the east end, in three mirrored pairs. The data
                # then runs west to east, as the pins do.
                set span [expr {6 * $sram_w + 3 * $channel + 4 * $halo}]
                set x0 [expr {floor(($east_end - $span) / $site_width) * $site_width}]
                sram_line {{0 0 MY} {0 1 R0} {0 2 MY} {1 0 R0} {1 1 MY} {1 2 R0}} $x0
            }
            B {
                # Each group at its own end of the south edge, group 0 in the
                # south-west. A pair stands in the corner, and the third
                # macro beside it faces its pins towards the logic, behind
                # its halo alone.
                sram_line {{0 0 MY} {0 1 R0} {0 2 MY}} $core_x
                set span [expr {3 * $sram_w + $channel + 2 * $halo}]
                set x0 [expr {floor(($east_end - $span) / $site_width) * $site_width}]
                sram_line {{1 0 R0} {1 1 MY} {1 2 R0}} $x0
            }
            default {
                error "floorplan: no macro plan $plan for $top"
            }
        }
    }
}

# Every macro must stand inside the core.
set core_x1 [expr {round(($core_x + $core_width) * $dbu)}]
set core_y1 [expr {round(($core_y + $core_height) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < round($core_x * $dbu) || [$box yMin] < round($core_y * $dbu) ||
        [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        error "floorplan: [$inst getName] stands outside the core"
    }
}

# Pin channels stay free of cells: a hard blockage between each mirrored
# macro and its neighbour to the east. A mirrored macro with no neighbour
# within two channels faces the logic and has no channel.
set reach [expr {round(2 * $channel * $dbu)}]
foreach west $macros {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    set east ""
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} continue
        if {[$box xMin] > [$west_box xMax] && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} {
            set east $inst
        }
    }
    if {$east eq "" || [[$east getBBox] xMin] - [$west_box xMax] > $reach} continue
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
#
# The north pins keep the places of release 2.0, spread over the slot's core
# of 4444 sites whatever the block's width, so that the same partition
# abuts either block.
set north_width [expr {4444 * $site_width}]
set pitch [expr {$north_width / [llength $north]}]
set i 0
foreach name $north {
    set x [expr {$core_margin + ($i + 0.5) * $pitch}]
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
