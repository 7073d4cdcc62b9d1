# ----------------------------------------------------------------------------
# eco_synth.tcl   gatesyn script for the ECO patch on spare masters
# ----------------------------------------------------------------------------
set platform $env(PLATFORM_DIR)
set out      $env(ECO_DIR)

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs

# Only the masters that the base's spare cells offer
set file [open $env(SPARE_MASTERS)]
set spare_masters [split [string trim [read $file]] "\n"]
close $file
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $spare_masters} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Each register of the patch stays, under its own name and polarity, as in
# the synthesis of the whole design.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# No clock is given: the patch is a few gates between registers, so it is
# built for area and timed in the layout.
read_rtl -top wpe_eco_patch {*}$env(ECO_RTL)
link_design
synthesize

write_netlist $out/patch.v
report_cell_usage > $out/patch_cells.rpt
