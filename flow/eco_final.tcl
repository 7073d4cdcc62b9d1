# ----------------------------------------------------------------------------
# eco_final.tcl   Database, netlist and timing reports of the ECO
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_def $::env(ECO_DIR)/final.def
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/wpe.sdc
set_propagated_clock [all_clocks]

set eco $::env(ECO_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_db $eco/final.odb
write_verilog -remove_cells $physical $eco/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef $eco/final.spef

group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $eco/route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} >> $eco/route_paths.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner        > $eco/route_clocks_$corner.rpt
    report_clock_skew -hold -corner $corner >> $eco/route_clocks_$corner.rpt
}

report_worst_slack -max                      > $eco/route_slack.rpt
report_wns                                  >> $eco/route_slack.rpt
report_tns                                  >> $eco/route_slack.rpt
report_wns -min                             >> $eco/route_slack.rpt
report_tns -min                             >> $eco/route_slack.rpt
report_worst_slack -min                     >> $eco/route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/route_limits.rpt

# Paths through the patch's cells
set patch_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == input"]
set used {}
foreach pin $patch_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![string match "*tie*" [get_name $net]]} { lappend used $pin }
}
report_checks -path_delay max -corner slow -through $used -group_path_count 10 > $eco/patch_paths.rpt
report_checks -path_delay min -corner fast -through $used -group_path_count 10 >> $eco/patch_paths.rpt
