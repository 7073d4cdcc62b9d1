# ----------------------------------------------------------------------------
# synth.tcl   gatesyn script for the blocks at the slow corner
# ----------------------------------------------------------------------------
set platform $env(PLATFORM_DIR)
set out      $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF). The macro's Liberty comes last.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend libs $platform/lib/NLDM/$env(SRAM_MACRO).lib
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/$env(SRAM_MACRO).lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops come from LVT alone and only as DFFHQN, whose scan twin SDFH the
# layout swaps in. DFFHQx4 has no scan twin. Scan flops, negative-edge and
# asynchronous flops are not wanted here. The thin xp cells stay out, as in
# the kit's own flow, to ease pin access.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# SLVT may make up at most 32% of the cells. At the default leak price of
# 0.04 a trial came to 37%; 0.15 keeps it near 20% at the same slack.
set_layout_estimate -figures {leak_price 0.15}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# The design copies registers on purpose (the state terms in wpe_step), so
# equal and constant registers stay, each under its own name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
link_design

set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/wpe.sdc

# Clock gates are instantiated by wpe_clock_gate and stay as written.
set gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R" *]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

synthesize

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
report_results                                        > $out/synth_results.rpt
report_cell_usage                                     > $out/synth_cells.rpt
report_design_area                                    > $out/synth_area.rpt
report_checks -path_delay max -group_path_count 20    > $out/synth_paths.rpt
report_wns                                            > $out/synth_wns.rpt
report_tns                                           >> $out/synth_wns.rpt
