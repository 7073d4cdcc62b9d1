# ----------------------------------------------------------------------------
# route.tcl   Global and detailed routing, fill and views of the block
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_db $build/cts.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/wpe.sdc
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 hold the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Repair on global routes
set hold_margin 10

# The SRAMs' data pins ask about 50 ps of hold, and the step from global
# route estimates to extracted wires took up to 11 ps from the paths into
# them (write data to wd_in, each net reaching six macros), 1 ps more than
# the hold margin. For the hold repair alone their clock pins carry 5 ps
# more hold uncertainty than the constraints' 8 ps; the pin value replaces
# the clock's. It is removed before the views and reports, so sign-off and
# the reports below see the constraints as written.
set srams [get_cells -hierarchical -filter "ref_name == $sram_macro" *]
set sram_clock_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
set lane_groups [lsort -unique [lmap sram $srams { regexp -inline {group\\?\[\d+\\?\]} [get_full_name $sram] }]]
if {[llength $sram_clock_pins] != $srams_per_group * [llength $lane_groups]} {
    error "route: [llength $sram_clock_pins] SRAM clock pins, not $srams_per_group for each of [llength $lane_groups] lane groups"
}
set sram_hold_uncertainty 13

# Hold delay is built from the kit's delay cells as well as its buffers.
# The dont_use list bars every xp cell; HB1xp67 gives the delay of a BUFx2
# in four fifths of its area, and HB4xp67 two and a half times that delay
# in 1.4 times the area, so paths that need 20 to 50 ps take fewer cells.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -global_routing
# Setup repair changes only the cells of failing paths (see cts.tcl).
repair_design
repair_timing -setup -few_cells
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin

# Hold buffers come after the repair of slew. One that drove the write data
# of six SRAMs ended 2 ps over the SS slew limit on the extracted wires, so
# slew is repaired again with 10% of each limit in hand, and hold once more
# for what that resizing took.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
unset_clock_uncertainty -hold $sram_clock_pins

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Reports at global route, where floorplans are compared
estimate_parasitics -global_routing
report_worst_slack -max                                             > $build/route_global_slack.rpt
report_wns                                                         >> $build/route_global_slack.rpt
report_tns                                                         >> $build/route_global_slack.rpt
report_worst_slack -min                                            >> $build/route_global_slack.rpt
report_tns -min                                                    >> $build/route_global_slack.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner                               > $build/route_global_clocks_$corner.rpt
    report_clock_skew -hold -corner $corner                        >> $build/route_global_clocks_$corner.rpt
}
report_wire_length -net [get_nets *] -global_route -file $build/route_global_wires.txt

# Global-route use of M5 to M7 over the SRAMs, where the pins of each
# channel climb and the logic's wires cross: tracks used over tracks there,
# summed over the gcells inside the macros, with the fullest gcell and the
# gcells over their capacity
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set over_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        if {[lindex $grid_x $i] < [$box xMin] || [lindex $grid_x [expr {$i + 1}]] > [$box xMax]} continue
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            if {[lindex $grid_y $j] < [$box yMin] || [lindex $grid_y [expr {$j + 1}]] > [$box yMax]} continue
            lappend over_macros $i $j
        }
    }
}
set file [open $build/route_global_macros.rpt w]
puts $file [format "%-6s %9s %9s %7s %8s %6s" layer used tracks share fullest over]
foreach name {M5 M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set used 0.0
    set tracks 0.0
    set fullest 0.0
    set over 0
    foreach {i j} $over_macros {
        set capacity [$grid getCapacity $layer $i $j]
        set usage    [$grid getUsage $layer $i $j]
        set used   [expr {$used + $usage}]
        set tracks [expr {$tracks + $capacity}]
        if {$capacity > 0} { set fullest [expr {max($fullest, $usage / $capacity)}] }
        if {$usage > $capacity} { incr over }
    }
    puts $file [format "%-6s %9.0f %9.0f %6.1f%% %7.0f%% %6d" $name $used $tracks \
        [expr {$tracks > 0 ? 100 * $used / $tracks : 0}] [expr {100 * $fullest}] $over]
}
puts $file "[expr {[llength $over_macros] / 2}] gcells inside the macros"
close $file

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ASAP7's technology LEF holds no antenna rules, so this check finds
# nothing to mend. It stays to catch a changed LEF.
check_antennas -report_file $build/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers close every gap in the rows, each of the flavour of its
# neighbours. Decaps would break the spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The DEF goes first: extraction drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}

write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $build/route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} >> $build/route_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/route_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $build/route_ends.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner                            > $build/route_clocks_$corner.rpt
    report_clock_skew -corner $corner                              >> $build/route_clocks_$corner.rpt
    report_clock_skew -hold -corner $corner                        >> $build/route_clocks_$corner.rpt
}

report_worst_slack -max                                             > $build/route_slack.rpt
report_wns                                                         >> $build/route_slack.rpt
report_tns                                                         >> $build/route_slack.rpt
report_wns -min                                                    >> $build/route_slack.rpt
report_tns -min                                                    >> $build/route_slack.rpt
report_worst_slack -min                                            >> $build/route_slack.rpt
report_design_area                                                 >> $build/route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_limits.rpt
