# ----------------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets of a block's layout
# ----------------------------------------------------------------------------
# Run in openroad: FLOORPLAN_DEF and PLACE_DEF name the layouts of wpe,
# wpe_g3 or wpe_w128, PLATFORM_DIR the kit's views, SRAM_MACRO the block's
# SRAM macro, SRAMS_PER_GROUP its count a lane group, and MACRO_PLAN the plan of a derivative's SRAMs (when unset,
# A for wpe_g3 and B for wpe_w128, as the floorplan takes them).
# Exits 1 on any miss.
set platform $::env(PLATFORM_DIR)
set sram_macro $::env(SRAM_MACRO)
set srams_per_group $::env(SRAMS_PER_GROUP)

set target_utilisation 63.0
set utilisation_margin 0.5
set target_aspect      2.2
set aspect_margin      0.02
set least_halo         1.0
set top_signal_layer   M7

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-26s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr failures }
}

proc load {def} {
    global platform
    set db [odb::dbDatabase_create]
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $platform/lef/$::sram_macro.lef
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} { error "check_floorplan: cannot read $def" }
    $chip getBlock
}

proc microns {block value} { expr {double($value) / [$block getDefUnits]} }

# Boxes as {x0 y0 x1 y1} in database units
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

proc area {block box} {
    lassign $box x0 y0 x1 y1
    expr {[microns $block [expr {$x1 - $x0}]] * [microns $block [expr {$y1 - $y0}]]}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# The rows stop short of the SRAM row, so the core is the die less the
# margin that the rows keep at the west edge.
proc core_box {block} {
    set die [box [$block getDieArea]]
    set margin [lindex $die 2]
    foreach row [$block getRows] {
        set margin [expr {min($margin, [[$row getBBox] xMin] - [lindex $die 0])}]
    }
    grow $die [expr {-$margin}]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# Outline at the floorplan
# ----------------------------------------------------------------------------
set block [load $::env(FLOORPLAN_DEF)]
set core  [core_box $block]
set top   [$block getName]

# wpe and wpe_w128 stand in the chip top's fixed slot. wpe_g3's outline
# follows from its first synthesis (specification, section 12) until the lock
# holds its die.
switch $top {
    wpe -
    wpe_w128 {
        set outline_name "fixed outline"
        set die_outline  {0 0 244.296 113.400}
        set core_outline {2.160 2.160 242.136 111.240}
    }
    wpe_g3 {
        set outline_name "outline"
        set die_outline  {0 0 291.816 135.000}
        set core_outline {2.160 2.160 289.656 132.840}
    }
    default {
        set outline_name "outline"
        set die_outline  {}
        set core_outline {}
    }
}
proc in_microns {block box} { lmap value $box { format %.3f [microns $block $value] } }
set die_found  [in_microns $block [box [$block getDieArea]]]
set core_found [in_microns $block $core]
verdict $outline_name [expr {$die_found eq [lmap v $die_outline { format %.3f $v }] &&
                             $core_found eq [lmap v $core_outline { format %.3f $v }]}] \
    "die {$die_found}, core {$core_found} um"
set cells 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set cells [expr {$cells + [area $block [box [$inst getBBox]]]}]
    }
}
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area $block [box [$inst getBBox]]]}] }
set utilisation [expr {100 * ($cells + $macro_area) / [area $block $core]}]
verdict "utilisation" [expr {abs($utilisation - $target_utilisation) <= $utilisation_margin}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2)" $utilisation $cells $macro_area]

lassign $core x0 y0 x1 y1
set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
verdict "aspect ratio" [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "%.3f (core %.2f x %.2f um)" $aspect [microns $block [expr {$x1 - $x0}]] [microns $block [expr {$y1 - $y0}]]]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
set block [load $::env(PLACE_DEF)]
set die   [box [$block getDieArea]]
set core  [core_box $block]

# SRAMs: six 256x64 or three 256x128 for each lane group. The south row
# holds the groups that the block's plan puts there, west to east, and
# wpe_g3's group 2 stands in two columns against the east edge of the core.
# Each pair faces its pins into one channel. In plan B of wpe_w128 the third
# macro of each group stands alone and faces the logic.
set plan [expr {$top eq "wpe_w128" ? "B" : "A"}]
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} { set plan $::env(MACRO_PLAN) }
set row_groups    {}
set column_groups {}
set singles       0
switch -glob "$top $plan" {
    "wpe *"      { set row_groups {0 1} }
    "wpe_g3 A"   { set row_groups {0 1}; set column_groups {2} }
    "wpe_g3 B"   { set row_groups {1 0}; set column_groups {2} }
    "wpe_w128 A" { set row_groups {0 1} }
    "wpe_w128 B" { set row_groups {0 1}; set singles 2 }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
}
set macros [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $macros]] { lindex $entry 2 }]
proc group_of {inst} {
    regexp -nocase {group\D*(\d+)} [$inst getName] -> group
    return $group
}

set row {}
set column {}
set south 1
set groups {}
foreach inst $macros {
    if {[group_of $inst] in $column_groups} {
        lappend column $inst
        continue
    }
    lappend row $inst
    if {[[$inst getBBox] yMin] != [lindex $core 1]} { set south 0 }
    lappend groups [group_of $inst]
}
set expected {}
foreach group $row_groups { lappend expected {*}[lrepeat $srams_per_group $group] }
verdict "SRAM row" [expr {[llength $row_groups] && $south && $groups eq $expected}] \
    "[llength $row] macros, groups west to east: $groups"

if {[llength $column_groups]} {
    set xs [lsort -unique -integer [lmap inst $column { [$inst getBBox] xMin }]]
    set flush [expr {[llength $column] && [lindex $core 2] - [tcl::mathfunc::max {*}[lmap inst $column { [$inst getBBox] xMax }]]
                     < [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set stacked 1
    foreach first $column {
        foreach second $column {
            if {$first ne $second && [overlaps [box [$first getBBox]] [box [$second getBBox]]]} { set stacked 0 }
        }
    }
    verdict "SRAM columns" [expr {[llength $column] == $srams_per_group * [llength $column_groups] && [llength $xs] == 2 && $flush && $stacked}] \
        "[llength $column] macros of groups $column_groups in [llength $xs] columns, [expr {$flush ? "" : "not "}]flush with the core's east edge"
}

# Pairs: each mirrored macro and its neighbour to the east at the same
# height, at most two channels (6.5 um) away. A macro without a partner must
# face the core's centre, and only the plan's number of them may stand alone.
set pair_reach [expr {round(6.5 * [$block getDefUnits])}]
set facing 1
set channels {}
set paired {}
foreach west $macros {
    if {[$west getOrient] ni {MY R180}} continue
    set west_box [$west getBBox]
    set east ""
    foreach inst $macros {
        set other [$inst getBBox]
        if {[$other yMin] >= [$west_box yMax] || [$other yMax] <= [$west_box yMin]} continue
        if {[$other xMin] > [$west_box xMax] && ($east eq "" || [$other xMin] < [[$east getBBox] xMin])} {
            set east $inst
        }
    }
    if {$east eq "" || [[$east getBBox] xMin] - [$west_box xMax] > $pair_reach} continue
    if {[$east getOrient] ni {R0 MX}} {
        set facing 0
        continue
    }
    lappend paired $west $east
    lappend channels [list [$west_box xMax] [expr {max([$west_box yMin], [[$east getBBox] yMin])}] \
                          [[$east getBBox] xMin] [expr {min([$west_box yMax], [[$east getBBox] yMax])}]]
}
set centre_x [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
set alone 0
foreach inst $macros {
    if {$inst in $paired} continue
    incr alone
    set box [$inst getBBox]
    set east_of_centre [expr {[$box xMin] + [$box xMax] > 2 * $centre_x}]
    set faces_east [expr {[$inst getOrient] in {MY R180}}]
    if {$east_of_centre == $faces_east} { set facing 0 }
}
if {[llength [lsort -unique $paired]] != [llength $paired] || $alone != $singles} { set facing 0 }
verdict "macro orientation" $facing \
    "[join [lmap inst $macros { $inst getOrient }] " "], $alone alone"

# Keep-outs: a blockage over each channel, no row or cell within the halo
set blocked 0
foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    foreach blockage [$block getBlockages] {
        lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= $cx0 && $bx1 >= $cx1 && $by0 <= $cy0 && $by1 >= $cy1} {
            incr blocked
            break
        }
    }
}
set halo [expr {round($least_halo * [$block getDefUnits])}]
set halos [lmap inst $macros { grow [box [$inst getBBox]] $halo }]
set intruders 0
foreach row [$block getRows] {
    foreach keepout $halos { if {[overlaps [box [$row getBBox]] $keepout]} { incr intruders } }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box [$inst getBBox]]
    foreach keepout [concat $halos $channels] { if {[overlaps $cell $keepout]} { incr intruders } }
}
verdict "keep-outs" [expr {$blocked == [llength $channels] && $intruders == 0}] \
    "$blocked of [llength $channels] channels blocked, $intruders rows or cells within a halo or channel"

# Pins
set north [concat [bus px_data 256] [bus px_region 12] [bus px_plane 2] [bus px_ref 2] \
               px_valid px_ready rec_ready rec_valid [bus rec_data 192]]
set west [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] \
              [bus hwdata 32] hready hreadyout [bus hrdata 32] hresp \
              clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set found [box [$bterm getBBox]]
    if {[lindex $found 0] == [lindex $found 2]} { return "" }
    return $found
}

set misplaced {}
set previous -1
foreach name $north {
    set box [pin_box $block $name]
    if {$box eq "" || [lindex $box 3] != [lindex $die 3] || [lindex $box 0] <= $previous} {
        lappend misplaced $name
    } else {
        set previous [lindex $box 0]
    }
}
verdict "north pins in order" [expr {![llength $misplaced]}] \
    "[llength $north] pins, [llength $misplaced] off the edge or out of order [lrange $misplaced 0 3]"

# The same partition abuts every block, so each north pin keeps the centre,
# measured from the die's west edge, the layer and the size that the
# north-edge pin table of release 2.0 gives it.
set table {}
set file [open doc/north_pins.rst]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+\d+, ``([^`]+)``, ([0-9.]+), (\w+), ([0-9.]+), ([0-9.]+)\s*$} $line -> name x layer width depth]} {
        dict set table $name [list $x $layer $width $depth]
    }
}
close $file
set moved {}
foreach name $north {
    set bterm [$block findBTerm $name]
    set box [pin_box $block $name]
    if {$box eq "" || ![dict exists $table $name]} {
        lappend moved $name
        continue
    }
    lassign $box x0 y0 x1 y1
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set found [list [format %.3f [microns $block [expr {($x0 + $x1) / 2.0 - [lindex $die 0]}]]] $layer \
                    [format %.3f [microns $block [expr {$x1 - $x0}]]] [format %.3f [microns $block [expr {$y1 - $y0}]]]]
    if {$found ne [dict get $table $name]} { lappend moved "$name at {$found}" }
}
verdict "north pins as 2.0" [expr {[dict size $table] == [llength $north] && ![llength $moved]}] \
    "[dict size $table] pins in doc/north_pins.rst, [llength $moved] moved [lrange $moved 0 1]"

set misplaced {}
foreach name $west {
    set box [pin_box $block $name]
    if {$box eq "" || [lindex $box 0] != [lindex $die 0]} { lappend misplaced $name }
}
verdict "west pins" [expr {![llength $misplaced]}] \
    "[llength $west] pins, [llength $misplaced] off the edge [lrange $misplaced 0 3]"

# Scan chains, traced back from each scan_out through buffers and inverters
proc driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}

proc behind_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set term [driver $net]
        if {$term eq ""} { return $net }
        set inst [$term getInst]
        if {[$inst findITerm SI] ne "NULL"} { return $term }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return $term }
        set net [$input getNet]
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set term [driver $net]
        if {$term eq ""} { return "" }
        set input [[$term getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$term getInst] findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "" && [$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set chained 0
set broken {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk" : "hclk"}]
    set term [behind_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    while {$term ne "" && [string match "*odb__dbITerm" $term] && [[$term getInst] findITerm SI] ne "NULL"} {
        set inst [$term getInst]
        if {[clock_port $inst] ne $expected} { lappend broken "$chain:[$inst getName]" }
        incr length
        set term [behind_buffers [[$inst findITerm SI] getNet]]
        if {$length > 1000000} break
    }
    set start_ok [expr {$term ne "" && [string match "*odb__dbNet" $term] &&
                        [lsearch -exact [lmap b [$term getBTerms] { $b getName }] "scan_in\[$chain\]"] >= 0}]
    if {!$start_ok || $length == 0} { lappend broken "$chain:unconnected" }
    lappend lengths $length
    incr chained $length
}
verdict "scan chains" [expr {![llength $broken] && $chained == $scan_flops}] \
    "lengths $lengths, $chained of $scan_flops scan flops chained, [llength $broken] faults [lrange $broken 0 3]"

# Routing layers of the flow's settings
set layers {}
foreach file [glob flow/*.tcl] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} {
            foreach {option range} $words { lappend layers $range }
        }
    }
    close $channel
}
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set within [expr {[llength $layers] > 0}]
foreach range $layers {
    lassign [split $range -] low high
    set low_layer  [$tech findLayer $low]
    set high_layer [$tech findLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL" || [$high_layer getRoutingLevel] > $top_level ||
        [$low_layer getRoutingLevel] < 1} { set within 0 }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { set within 0 }
        }
    }
}
verdict "routing layers" $within "signals and clocks on [lsort -unique $layers], pins at or below $top_signal_layer"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
