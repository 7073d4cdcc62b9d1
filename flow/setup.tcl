# ----------------------------------------------------------------------------
# setup.tcl   Libraries and threads of the layout stages
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# Views of the slow and fast corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef

# The block's SRAM macro and its count a lane group, from the Makefile
set sram_macro      $::env(SRAM_MACRO)
set srams_per_group $::env(SRAMS_PER_GROUP)

# Setup is repaired at SS and hold at FF. The SRAM has a typical view only,
# which serves both corners.
define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/$::env(SRAM_MACRO).lib
}
