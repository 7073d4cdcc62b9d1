# ----------------------------------------------------------------------------
# pdn.tcl   Power grid of rails, via stacks and an M8/M9 mesh
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh
# The rails reach M9 through via stacks at each strap, so M3 to M7 carry no
# supply straps. pdngen can't stack through an M8 strap, so the M8 straps
# stay over the SRAM row, which has no rails, and tie the M9 straps there
# for the macros' current. M9 holds one VDD and one VSS strap in every
# 10.8 um, so each 16.72 um SRAM has both above it. Cut pitches follow the
# deck's V6 and V8 spacing, which pdngen's defaults break on ASAP7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0 \
    -number_of_straps 2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# The macros' VDD and VSS run across them on M4 and meet the M9 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

