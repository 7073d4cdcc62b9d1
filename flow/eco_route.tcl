# ----------------------------------------------------------------------------
# eco_route.tcl   Routing of the nets that an ECO changed
# ----------------------------------------------------------------------------
# A scratch session: its DEF only serves scripts/eco_splice.py, which takes
# the wiring of the changed nets from it.
source scripts/views.tcl
read_kit_lefs $::env(PLATFORM_DIR)
read_kit_liberty $::env(PLATFORM_DIR) SS
set_thread_count $::env(THREADS)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# The constraints tell the router which nets are clocks.
set ::clock_tree_built 1
set SIGNOFF_MODE layout
read_sdc constraints/wpe.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set changed {}
foreach name $names {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name in $::env(ECO_DEF)" }
    if {[$net isSpecial]} { error "eco_route: $name is a special net" }
    lappend changed $net
}
if {[llength $changed] == 0} { error "eco_route: $::env(ECO_NETS) names no net" }

# Old wiring of the changed nets
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The router moves routed neighbours to make way, whatever their wire type or
# dont_touch. Every other net becomes special with its shapes as special
# wires, which the router keeps as obstacles and never routes.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: [llength $changed] nets to route, $held nets held with $shapes shapes"

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
# Slack would be read on held nets without wires, so no net counts as
# critical.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

write_def $::env(ECO_ROUTED)
