# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the routed block
# ----------------------------------------------------------------------------
# HANDOFF_VIEW selects the views of one session: abstract (LEF),
# liberty (timing model of HANDOFF_CORNER) or sdc (constraints of
# HANDOFF_MODE at the period HANDOFF_PERIOD, written to HANDOFF_SDC, at
# HANDOFF_CORNER alone where it is set). The SPEF copies in HANDOFF_DIR
# must be there beforehand.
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
# Timing model of one corner
# ----------------------------------------------------------------------------
} elseif {$view eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    read_kit_liberty $platform $corner
    read_db $build/final.odb
    read_spef $handoff/${top}_$corner.spef

    # The model would count each input's driving cell into its arcs, and the
    # clock's into all of them, so the constraints are read without drivers.
    # The top times the ports with its own.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    set SIGNOFF_MODE func
    read_sdc constraints/wpe.sdc
    set_propagated_clock [all_clocks]

    set liberty $handoff/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $liberty

    # The writer leaves the library's comment empty.
    set note [regsub -all {\s+} "Timing model of the routed $top block at $corner, mode func,
        with the sign-off extraction and 5% on-chip variation. The SRAM $::sram_macro
        has a typical view only, read at every corner with a 10% derate, so the figures
        of paths through it are estimates." { }]
    set text [read_text $liberty]
    if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
        error "handoff: no library comment in $liberty"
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
