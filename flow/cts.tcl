# ----------------------------------------------------------------------------
# cts.tcl   Clock trees and post-tree repair of the block
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_db $build/place.odb
source flow/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# clk drives the pixel port, the record output stage, the step copies and the
# crossing registers directly, and the rest through 51 clock gates, one of
# them in front of each SRAM. hclk drives the register file at the west
# edge. The builder looks through the gates and balances the gated branches,
# the SRAM clock pins included, against the free ones. Both trees use LVT
# BUFx12f, the flavour of the flops, timed with M5 wire values (timing.tcl).
# The tool's own options, the skew bound among them, come from CTS_ARGS.
set clock_buffer BUFx12f_ASAP7_75t_L
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} { set tree_options $::env(CTS_ARGS) }

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
# The chains were stitched by place before the tree; they now follow its
# leaves.
source flow/scan_reorder.tcl

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/wpe.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired at SS. Hold is repaired once, at FF on global routes in
# the route stage: on placement estimates the repair padded paths that the
# extracted wires then showed to need less, and a buffer once placed stays.
# -few_cells: where any end fails, the repair otherwise sizes every cell
# together. A 2 ps miss at two ends after the tree then resized 4,670 cells,
# 3,775 of them to another threshold, and doubled the SLVT share; only the
# cells of failing paths are changed now.
estimate_parasitics -placement
repair_timing -setup -few_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]

report_cts -out_file $build/cts_tree.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner                            > $build/cts_clocks_$corner.rpt
    report_clock_skew -corner $corner                              >> $build/cts_clocks_$corner.rpt
    report_clock_skew -hold -corner $corner                        >> $build/cts_clocks_$corner.rpt
}

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $build/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} >> $build/cts_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/cts_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $build/cts_ends.rpt

report_worst_slack -max                                             > $build/cts_slack.rpt
report_wns                                                         >> $build/cts_slack.rpt
report_tns                                                         >> $build/cts_slack.rpt
report_wns -min                                                    >> $build/cts_slack.rpt
report_tns -min                                                    >> $build/cts_slack.rpt
report_worst_slack -min                                            >> $build/cts_slack.rpt
report_design_area                                                 >> $build/cts_slack.rpt

write_db  $build/cts.odb
write_def $build/cts.def
