# ----------------------------------------------------------------------------
# views.tcl   Kit views read by the own checks
# ----------------------------------------------------------------------------
# Sourced by the scripts that time or draw a layout in openroad. The layout
# flow reads the same views in flow/setup.tcl. SRAM_MACRO names the block's
# SRAM macro and SRAMS_PER_GROUP its count a lane group.
set ::sram_macro      $::env(SRAM_MACRO)
set ::srams_per_group $::env(SRAMS_PER_GROUP)

proc read_kit_lefs {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$::sram_macro.lef
}

# Liberty of the kit's corners named in kinds (SS, FF, TT). With more than
# one, each gets a corner of its own name. The SRAM's one typical view
# serves every corner. Where ::liberty_copies names a sign-off run's
# liberty folder, a kit file of which the run made a copy is read from that
# copy: the run drops the conditions of the clock gates' arcs, without
# which the timer clocks no register behind a gate held open (shift).
proc read_kit_liberty {platform kinds} {
    set groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib}
    if {[llength $kinds] > 1} { define_corners {*}$kinds }
    foreach kind $kinds {
        set corner {}
        if {[llength $kinds] > 1} { set corner [list -corner $kind] }
        foreach vt {LVT RVT SLVT} {
            foreach group $groups {
                set path $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kind]
                if {[info exists ::liberty_copies] && [file exists $::liberty_copies[file normalize $path]]} {
                    set path $::liberty_copies[file normalize $path]
                }
                read_liberty {*}$corner $path
            }
        }
        read_liberty {*}$corner $platform/lib/NLDM/$::sram_macro.lib
    }
}

# The routed layout timed at one corner in func mode: the kit's views, the
# DEF, the constraints after the clock tree with propagated clocks, and the
# extracted wires of SPEF. One corner a session, so no view takes another
# corner's delays. Errors go to the caller.
proc read_layout_at_corner {platform def spef corner} {
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    read_kit_lefs $platform
    read_def $def
    read_kit_liberty $platform $corner
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    source constraints/wpe.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# Worst slack of one kind (max or min) over the paths that find_timing_paths
# selects with the options given (-from, -to); "" where none is found.
proc worst_path_slack {kind args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $kind \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
