# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the routed block
# ----------------------------------------------------------------------------
# HANDOFF_VIEW selects the views of one session: abstract (LEF), liberty
# (timing model of HANDOFF_CORNER in HANDOFF_MODE, func by default) or sdc
# (constraints of HANDOFF_MODE at the period HANDOFF_PERIOD, written to
# HANDOFF_SDC, at HANDOFF_CORNER alone where it is set). The SPEF copies in
# HANDOFF_DIR must be there beforehand.
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set handoff  $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)
set top      $::env(DESIGN_TOP)

set_thread_count 4
source scripts/views.tcl

# Timer settings of the layout tool, so that the views agree with sign-off.
# An openroad session takes none.
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
    source $::env(VIEW_HOOK)
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# LEF number of a length in database units
proc lef_number {value unit} {
    regsub {\.?0+$} [format %.4f [expr {double($value) / $unit}]] {} text
    return [expr {$text eq "" ? 0 : $text}]
}

# Intervals of low to high that none of the intervals given covers
proc interval_gaps {low high intervals} {
    set gaps {}
    set at $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start > $at} { lappend gaps [list $at $start] }
        set at [expr {max($at, $end)}]
    }
    if {$at < $high} { lappend gaps [list $at $high] }
    return $gaps
}

# Rectangles that cover the box except the windows, cut in slabs along x or
# along y, whichever gives fewer; neighbouring slabs with the same gaps are
# merged.
proc open_windows {box windows} {
    lassign $box left bottom right top
    set best {}
    foreach axis {x y} {
        if {$axis eq "x"} {
            set cuts [list $left $right]
            foreach window $windows { lappend cuts [lindex $window 0] [lindex $window 2] }
        } else {
            set cuts [list $bottom $top]
            foreach window $windows { lappend cuts [lindex $window 1] [lindex $window 3] }
        }
        set cuts [lsort -integer -unique $cuts]
        set slabs {}
        foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
            set across {}
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {$axis eq "x" && $x0 <= $start && $x1 >= $end} { lappend across [list $y0 $y1] }
                if {$axis eq "y" && $y0 <= $start && $y1 >= $end} { lappend across [list $x0 $x1] }
            }
            set gaps [expr {$axis eq "x" ? [interval_gaps $bottom $top $across] : [interval_gaps $left $right $across]}]
            if {[llength $slabs] && [lindex $slabs end 2] eq $gaps} {
                lset slabs end 1 $end
            } else {
                lappend slabs [list $start $end $gaps]
            }
        }
        set rects {}
        foreach slab $slabs {
            lassign $slab start end gaps
            foreach gap $gaps {
                lassign $gap low high
                lappend rects [expr {$axis eq "x" ? [list $start $low $end $high] : [list $low $start $high $end]}]
            }
        }
        if {![llength $best] || [llength $rects] < [llength $best]} { set best $rects }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
    read_db $build/final.odb

    # Every layer in use is blocked over the whole die, so the top routes
    # nothing through the block on M1 to M8.
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

    # The writer blocks M9 too, where the VDD and VSS straps are the pins. Its
    # obstruction is taken out so that the top's V9 arrays can land on them.
    set lef [read_text $handoff/$top.lef]
    if {![regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $lef "\n" lef]} {
        error "handoff: no M9 obstruction in $handoff/$top.lef"
    }

    # The whole-die obstruction of a pin's own layer would leave the top's
    # router no way in, so each signal pin gets a window in it: the pin's
    # depth, and one routing pitch either side across the layer's direction.
    # As drawn metal the obstruction would be wide and ask 0.072 um of any
    # wire, more than the window leaves beside the pin, so it carries the
    # layer's minimum width as its design-rule width. The block's route
    # already keeps its own spacing to the pin, and the top's wire lies on
    # the pin's track.
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set windows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set pitch [$layer getPitch]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set y0 [expr {$y0 - $pitch}]
                    set y1 [expr {$y1 + $pitch}]
                } else {
                    set x0 [expr {$x0 - $pitch}]
                    set x1 [expr {$x1 + $pitch}]
                }
                dict lappend windows [$layer getName] [list \
                    [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                    [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
            }
        }
    }
    set unit [$block getDefUnits]
    set tech [ord::get_db_tech]
    dict for {layer boxes} $windows {
        set rects [lmap box [open_windows [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $boxes] {
            format "     RECT  %s ;" [join [lmap value $box { lef_number $value $unit }]]
        }]
        set pattern "\n    LAYER $layer ;\n     RECT  [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { lef_number $value $unit }]] ;\n"
        set at [string first $pattern $lef]
        if {$at < 0} { error "handoff: no whole-die $layer obstruction in $handoff/$top.lef" }
        set lef [string replace $lef $at [expr {$at + [string length $pattern] - 1}] \
            "\n    LAYER $layer DESIGNRULEWIDTH [lef_number [[$tech findLayer $layer] getWidth] $unit] ;\n[join $rects \n]\n"]
        puts "handoff: $layer obstruction opened at [llength $boxes] pins, [llength $rects] rectangles"
    }
    write_text $handoff/$top.lef $lef

# ----------------------------------------------------------------------------
# Timing model of one corner and mode
# ----------------------------------------------------------------------------
} elseif {$view eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    set mode func
    if {[info exists ::env(HANDOFF_MODE)]} { set mode $::env(HANDOFF_MODE) }
    set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
    read_kit_liberty $platform $corner
    read_db $build/final.odb
    read_spef $handoff/${top}_$corner.spef

    # The model would count each input's driving cell into its arcs, and the
    # clock's into all of them, so the constraints are read without drivers.
    # The top times the ports with its own.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    set SIGNOFF_MODE $mode
    rename set_timing_derate set_timing_derate_of_timer
    proc set_timing_derate {args} {
        if {[llength $args] == 3} { set ::derate([lmap index {0 2} { lindex $args $index }]) [lindex $args 1] }
        set_timing_derate_of_timer {*}$args
    }
    read_sdc constraints/wpe.sdc
    set_propagated_clock [all_clocks]

    set liberty $handoff/$name.lib
    write_timing_model -library_name $name -cell_name $top $liberty
    set text [read_text $liberty]

    # The writer derates the setup and hold arcs, but writes the clock tree
    # paths and the clock-to-output arcs at nominal delay, which left the
    # outputs 20 to 23 ps optimistic at SS against the flat block. Each such
    # path is made of cells and nets under the same global derate, so its
    # tables are scaled by it: early groups (sdf_cond, min_clock_tree_path)
    # by the early derate, the rest by the late one.
    foreach side {early late} {
        if {$::derate([list -$side -cell_delay]) != $::derate([list -$side -net_delay])} {
            error "handoff: cell and net derates differ, so the arcs cannot be scaled"
        }
        set factor($side) $::derate([list -$side -cell_delay])
    }
    set lines {}
    set kind {}
    set early 0
    set scaled 0
    foreach line [split $text "\n"] {
        switch -regexp -matchvar match -- $line {
            {^\s*timing\(\) \{}               { set kind {}; set early 0; set table 0 }
            {^\s*timing_type : (\S+);}         { set kind [lindex $match 1]
                                                  if {$kind eq "min_clock_tree_path"} { set early 1 } }
            {^\s*sdf_cond : }                   { set early 1 }
            {^\s*cell_(rise|fall)\(}           { set table [expr {$kind in {rising_edge falling_edge
                                                      min_clock_tree_path max_clock_tree_path}}] }
            {^\s*\}}                           { set table 0 }
            {^\s*(values\()?"[-0-9.e,]+"}      {
                if {$table} {
                    set side [expr {$early ? "early" : "late"}]
                    regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail
                    set numbers [join [lmap value [split $numbers ,] {
                        format %.6g [expr {$value * $factor($side)}] }] ,]
                    set line $head$numbers$tail
                    incr scaled
                }
            }
        }
        lappend lines $line
    }
    if {!$scaled} { error "handoff: no clock tree or clock-to-output table in $liberty" }
    set text [join $lines "\n"]

    # Leakage of every instance with its Liberty view, SRAMs included, at the
    # default signal probabilities
    set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]

    # The writer leaves the library's comment empty and the cell without
    # leakage.
    set note [regsub -all {\s+} [format "Timing model of the routed $top block at $corner, mode $mode,
        with the sign-off extraction and 5%% on-chip variation. Leakage %.1f uW, summed over
        the routed database. The SRAM $::sram_macro has a typical view only, read at every
        corner, with a 10%% derate on its delays, so the figures of paths through it and its
        share of the leakage are estimates." [expr {$leakage * 1e6}]] { }]
    if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
        error "handoff: no library comment in $liberty"
    }
    if {![regexp {leakage_power_unit : "?1([munp]?)W"?;} $text -> prefix]} {
        error "handoff: no leakage unit in $liberty"
    }
    set scale [dict get {"" 1 m 1e3 u 1e6 n 1e9 p 1e12} $prefix]
    set line [format "    cell_leakage_power : %.6g;" [expr {$leakage * $scale}]]
    set cell [string map [list TOP $top] {(\n  cell \("TOP"\) \{\n    area : [^\n]*\n)}]
    if {![regsub $cell $text "\\1$line\n" text]} {
        error "handoff: no cell $top in $liberty"
    }
    write_text $liberty "/* $note */\n$text"

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets refer to the register nearest the mean clock arrival, so
# the parasitics are read first. With HANDOFF_CORNER set, that corner alone
# is loaded, as in the sign-off's session of that corner, and the register
# is the one the sign-off takes there. Otherwise it is the register nearest
# the mean at all three corners.
} elseif {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)

    # The sign-off's copies of the kit's Liberty files, where HANDOFF_LIBERTY
    # names them, so that the mean arrival counts the registers behind the
    # clock gates in shift as the sign-off does
    if {[info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne ""} {
        set ::liberty_copies $::env(HANDOFF_LIBERTY)
    }
    if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
        set corner $::env(HANDOFF_CORNER)
        read_kit_liberty $platform $corner
        read_kit_lefs $platform
        read_def $build/final.def
        read_spef $handoff/${top}_$corner.spef
    } else {
        read_kit_liberty $platform {SS TT FF}
        read_db $build/final.odb
        foreach corner {SS TT FF} {
            read_spef -corner $corner $handoff/${top}_$corner.spef
        }
    }

    set ::clock_tree_built 1
    set SIGNOFF_MODE $mode
    set CLK_PERIOD_PS $::env(HANDOFF_PERIOD)
    read_sdc constraints/wpe.sdc
    set_propagated_clock [all_clocks]
    write_sdc $::env(HANDOFF_SDC)

    # With several corners loaded, the writer names the SS library of each
    # driving cell, which a session at TT or FF does not hold, so read_sdc
    # stops there. The cell's name alone finds it at every corner.
    set sdc [read_text $::env(HANDOFF_SDC)]
    regsub -all {(\nset_driving_cell) -library \S+} $sdc {\1} sdc
    if {[string match "*-library*" $sdc]} {
        error "handoff: a library is still named in $::env(HANDOFF_SDC)"
    }

    # openroad dates the file, which would then never rebuild byte for byte.
    # The date gives way to a stamp of the writer, as the layout tool's own,
    # which the view's header replaces.
    regsub {\n# \w{3} \w{3} +\d+ \d\d:\d\d:\d\d \d{4}\n} $sdc \
        "\n# generated-by: openroad [ord::openroad_version]\n" sdc
    write_text $::env(HANDOFF_SDC) $sdc

} else {
    error "handoff: HANDOFF_VIEW must be abstract, liberty or sdc, not $view"
}
