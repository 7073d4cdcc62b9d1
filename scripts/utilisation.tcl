# ----------------------------------------------------------------------------
# utilisation.tcl   Core utilisation at the floorplan and the final layout
# ----------------------------------------------------------------------------
# Run in openroad with FLOORPLAN_DEF, LAYOUT_DEF, PLATFORM_DIR and SRAM_MACRO set. Exits
# 1 when the floorplan misses its target and 2 when a layout cannot be read.
set target_pct 63.0
set margin_pct 0.5

proc give_up {message} {
    puts "utilisation: $message"
    puts "utilisation: FAIL (cannot measure)"
    exit 2
}

foreach name {FLOORPLAN_DEF LAYOUT_DEF PLATFORM_DIR SRAM_MACRO} {
    if {![info exists ::env($name)]} { give_up "$name must be set" }
}
set platform $::env(PLATFORM_DIR)

proc load {def} {
    global platform
    if {![file readable $def]} { give_up "no layout at $def" }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $platform/lef/$::env(SRAM_MACRO).lef
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} { give_up "cannot read $def" }
    $chip getBlock
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# The rows stop above the SRAM row, so the core is the die less the margin
# that the rows keep at its west edge, as the floorplan drew it. Fill and
# decap are left out of the cells. Returns the layout's figures as a dict.
proc measure {def {placed 0}} {
    set block [load $def]
    set dbu [$block getDefUnits]
    set rows [$block getRows]
    if {![llength $rows]} { give_up "$def has no rows" }

    set die [$block getDieArea]
    set margin [expr {[$die xMax] - [$die xMin]}]
    foreach row $rows {
        set margin [expr {min($margin, [[$row getBBox] xMin] - [$die xMin])}]
    }
    set width  [expr {double([$die xMax] - [$die xMin] - 2 * $margin) / $dbu}]
    set height [expr {double([$die yMax] - [$die yMin] - 2 * $margin) / $dbu}]

    set area [dict create cells 0.0 taps 0.0 macros 0.0]
    set count [dict create cells 0 taps 0 macros 0]
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch -glob -- [$master getType] {
            BLOCK*       { set kind macros }
            CORE_WELLTAP { set kind taps }
            CORE_SPACER  -
            ENDCAP*      continue
            default      { set kind cells }
        }
        if {$placed && ![$inst isPlaced]} { incr unplaced }
        dict set area $kind [expr {[dict get $area $kind] +
            double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr count $kind
    }
    if {[dict get $count cells] == 0} { give_up "$def holds no standard cells" }
    if {$unplaced} { give_up "$unplaced cells of $def are not placed" }

    set core [expr {$width * $height}]
    set used [expr {[dict get $area cells] + [dict get $area macros]}]
    dict create width $width height $height core $core area $area count $count \
        without [expr {100 * $used / $core}] \
        with    [expr {100 * ($used + [dict get $area taps]) / $core}]
}

proc show {stage figures} {
    dict with figures {
        puts [format "utilisation: %-9s core %.3f x %.3f um (%.1f um2)" $stage $width $height $core]
        puts [format "utilisation: %-9s cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d)" $stage \
            [dict get $area cells] [dict get $count cells] [dict get $area taps] [dict get $count taps] \
            [dict get $area macros] [dict get $count macros]]
        puts [format "utilisation: %-9s %.2f%% without taps, %.2f%% with taps" $stage $without $with]
    }
}

set floorplan [measure $::env(FLOORPLAN_DEF)]
set layout    [measure $::env(LAYOUT_DEF) 1]
puts "utilisation: floorplan $::env(FLOORPLAN_DEF)"
show floorplan $floorplan
puts "utilisation: layout    $::env(LAYOUT_DEF)"
show layout $layout

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The target counts cells and macros over the core at the floorplan, before
# taps, repair and the clock tree add area.
set start [dict get $floorplan without]
set line [format "floorplan %.2f%% without taps, target %.0f%% within %.1f point" $start $target_pct $margin_pct]
if {abs($start - $target_pct) <= $margin_pct} {
    puts "utilisation: PASS $line"
    exit 0
}
puts "utilisation: FAIL $line"
exit 1
