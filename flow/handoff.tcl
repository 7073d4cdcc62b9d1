# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the routed block
# ----------------------------------------------------------------------------
# HANDOFF_VIEW selects the views of one session: abstract (LEF), liberty
# (timing model of HANDOFF_CORNER in HANDOFF_MODE, func by default) or sdc
# (constraints of HANDOFF_MODE at the period HANDOFF_PERIOD, written to
# HANDOFF_SDC). The SPEF copies in HANDOFF_DIR must be there beforehand.
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set handoff  $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)
set top      $::env(DESIGN_TOP)

set_thread_count 4
source scripts/views.tcl

# Timer settings of the layout tool, so that the views agree with sign-off
source $::env(VIEW_HOOK)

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
# The port budgets refer to the register nearest the mean clock arrival at
# all three corners, so every corner's parasitics are read first.
} elseif {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_kit_liberty $platform {SS TT FF}
    read_db $build/final.odb
    foreach corner {SS TT FF} {
        read_spef -corner $corner $handoff/${top}_$corner.spef
    }

    set ::clock_tree_built 1
    set SIGNOFF_MODE $mode
    set CLK_PERIOD_PS $::env(HANDOFF_PERIOD)
    read_sdc constraints/wpe.sdc
    set_propagated_clock [all_clocks]
    write_sdc $::env(HANDOFF_SDC)

} else {
    error "handoff: HANDOFF_VIEW must be abstract, liberty or sdc, not $view"
}
