# ----------------------------------------------------------------------------
# pdn.tcl   Power grid of rails, via stacks and an M8/M9 mesh
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The rails reach M9 through via stacks at each M9 strap, so M3 to M7 carry
# no supply straps. Each stack is three cuts wide, which leaves the signal
# layers their tracks. The M8 landing of a two-cut stack lies under M8's
# minimum area.
#
# M8 runs parallel to the rails, and pdngen does not stack a rail through an
# M8 strap, not even one of the rail's own net. Each M8 strap therefore lies
# midway between two rails, narrow enough to clear the stacks of both and as
# wide as the deck asks of long M8 (0.12 um). Its pitch is a whole number of
# rows, so every strap keeps that place.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set m8_width   0.12
set m8_pitch   [expr {40 * $row_height}]
set m8_offset  [expr {10.5 * $row_height}]

# The static drop lies mostly in the stacks and along the rails between them,
# so M9 holds a VDD and a VSS strap in every 2.7 um (ten rows). Estimated at
# SS without a workload, the drop came to about 4% at 5.4 um and to 1.4% at
# 2.7 um. Cut pitches follow the deck's V6 and V8 spacing, which pdngen's
# defaults break on ASAP7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros that stand in a column over the whole height have no rails under
# the M9 straps above them, and pdngen ends every M8 strap a halo short of
# them. A ring of M8 and M9 in the margin then joins those straps to the
# rest. It takes 1.4 of the margin's 2.16 um. Its wires stay under 0.5 um,
# from which width on M8 and M9 ask 0.5 um of spacing.
if {$supply_ring} {
    add_pdn_ring -grid core -layers {M8 M9} -widths 0.4 -spacings 0.3 -core_offsets 0.3
}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD and VSS pins alternate across them on M4 and meet the M9
# straps above through via stacks. M8 straps over a macro lie midway between
# a VSS and a VDD pin for the same reason as over the rails.
proc pin_rows {master net} {
    set rows {}
    foreach term [$master getMTerms] {
        if {[$term getName] ne $net} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    lsort -integer $rows
}

# Fourteen pin pitches (10.75 um) come closest to the M8 pitch over the rows.
set sram        [[ord::get_db] findMaster $sram_macro]
set vss_rows    [pin_rows $sram VSS]
set vdd_rows    [pin_rows $sram VDD]
set pin_pitch   [expr {double([lindex $vss_rows 1] - [lindex $vss_rows 0]) / $dbu}]
set sram_pitch  [expr {14 * $pin_pitch}]
set sram_offset [expr {double([lindex $vss_rows 0] + [lindex $vdd_rows 0]) / 2 / $dbu}]

define_pdn_grid -name sram -macro -cells $sram_macro -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $sram_pitch -offset $sram_offset \
    -spacing [expr {$sram_pitch / 2 - $m8_width}]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 3
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
