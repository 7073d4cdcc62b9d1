# ----------------------------------------------------------------------------
# critical_paths.tcl   Stall-enable and weight-broadcast paths at SS
# ----------------------------------------------------------------------------
# Reads LAYOUT_DEF and LAYOUT_SPEF in openroad and writes REPORT. Each path
# set gives its worst setup slack, the number of its endpoints and how many
# of them fail, then its worst paths.
set platform $::env(PLATFORM_DIR)
set report   $::env(REPORT)

source scripts/views.tcl
read_kit_lefs $platform
read_kit_liberty $platform SS
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc constraints/wpe.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# ----------------------------------------------------------------------------
# Path sets
# ----------------------------------------------------------------------------
# Stall enable: from the state-term flops of every step copy to the enable
# pins of the clock gates and to the copies' own flops, which step holds.
set step_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *step*_q*]
set gates      [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set stall_starts $step_flops
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set term_inputs  [get_pins -of_objects $step_flops -filter "lib_pin_name == D"]
set stall_ends   [concat $gate_enables $term_inputs]

# Weight broadcast: from the descriptor table's W, O and O0 through the
# slot and plane multiplexer to each group's weight registers, and from
# those to the candidate rows' weight copies and multipliers.
# A top that wraps the block, as wpe_g3 does, prefixes every name.
set prefix [expr {[llength [get_cells -quiet u_core.*]] ? "u_core." : ""}]
set table_flops  [get_cells -hierarchical [list ${prefix}u_fit.u_table.weight* ${prefix}u_fit.u_table.offset*]]
set group_copies [get_cells -hierarchical ${prefix}group*.u_lane_group.weight_*]
set row_copies   [get_cells -hierarchical {*u_row.full_fit.digits1* *u_row.full_fit.offset1* *u_row.plain.offset_copy.offset1*}]

proc data_pins {cells} {
    get_pins -of_objects $cells -filter "lib_pin_name == D"
}

# Worst slack, endpoints and failures of the paths from starts (to ends)
proc summarise {title starts {ends {}}} {
    set to {}
    if {[llength $ends]} { set to [list -to $ends] }
    set paths [find_timing_paths -from $starts {*}$to -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set reached [dict create]
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set pin [get_full_name [$path pin]]
        if {[dict exists $reached $pin]} continue
        dict set reached $pin $slack
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {[dict size $reached] == 0} {
        puts "critical_paths: FAIL $title reaches no endpoint"
        exit 2
    }
    return [format "%-44s worst slack %7.1f ps   endpoints %5d   failing %d" \
                $title $worst [dict size $reached] $failing]
}

set lines {}
lappend lines [summarise "stall enable, step copies to clock gates" $stall_starts $gate_enables]
lappend lines [summarise "stall enable, step copies to their own terms" $stall_starts $term_inputs]
lappend lines [summarise "weight broadcast, table to group registers" $table_flops [data_pins $group_copies]]
lappend lines [summarise "weight broadcast, group registers to rows" $group_copies [data_pins $row_copies]]
lappend lines [summarise "weight copies into the multipliers" $row_copies]

set file [open $report w]
puts $file [format "Stall-enable and weight-broadcast paths at SS (0.63 V, 100 C), func mode, %g ps" [get_property [get_clocks clk] period]]
puts $file "Layout: $::env(LAYOUT_DEF)"
puts $file "Parasitics: $::env(LAYOUT_SPEF)"
puts $file ""
foreach line $lines { puts $file $line }
puts $file ""
close $file

report_checks -from $stall_starts -to $stall_ends -path_delay max -group_path_count 3 \
    -fields {fanout cap slew} >> $report
report_checks -from $table_flops -to [data_pins $group_copies] -path_delay max -group_path_count 2 >> $report
report_checks -from $row_copies -path_delay max -group_path_count 2 >> $report

foreach line $lines { puts "critical_paths: $line" }
puts "critical_paths: report in $report"
