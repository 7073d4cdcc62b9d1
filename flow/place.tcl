# ----------------------------------------------------------------------------
# place.tcl   Scan insertion, placement and repair of the block
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_db $build/floorplan.odb
source flow/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/scan.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer's own buffering would take the scan_en net, which gets its tree
# by place once the chains are stitched.
# Timing weights the nets, but the buffers and sizes that the placer tries
# under ideal clocks on a placement still spreading are taken back: kept,
# 1,741 of them stood in the final layout, 876 on paths with over 100 ps of
# setup slack. The repairs below buffer the placement as it ends.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

unset_dont_touch [get_nets scan_en]

source flow/scan_stitch.tcl
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement
print_reach " after legalisation"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $build/place_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end              > $build/place_ends.rpt
report_wns                                                                  > $build/place_slack.rpt
report_tns                                                                 >> $build/place_slack.rpt
report_design_area                                                         >> $build/place_slack.rpt

set usage {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr usage [[$inst getMaster] getName]
}
set file [open $build/place_cells.rpt w]
foreach {master count} [lsort -stride 2 -integer -decreasing -index 1 $usage] {
    puts $file [format "%7d  %s" $count $master]
}
close $file

write_db  $build/place.odb
write_def $build/place.def
