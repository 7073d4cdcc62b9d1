# ----------------------------------------------------------------------------
# wpe.sdc   Timing constraints of wpe, by mode
# ----------------------------------------------------------------------------
# Units: ps and fF, as in the kit's Liberty

# Mode: func or shift, as signoff sets it. The layout flow reads the file in
# mode layout, which is func with scan_en left free, so that repair also sees
# the scan paths and the scan_en tree.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift layout}} { error "wpe.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The compute clock's functional period is the grade's: 625 ps at 1.6 GHz,
# 680 ps at 1.47 GHz. Sign-off passes it as CLK_PERIOD_PS. Without it,
# synthesis, the layout and the own checks work at 625 ps, the tighter.
set grade_period 625
if {[info exists ::env(CLK_PERIOD_PS)]} { set grade_period $::env(CLK_PERIOD_PS) }
if {[info exists ::CLK_PERIOD_PS]} { set grade_period $::CLK_PERIOD_PS }
if {$grade_period ni {680 625}} { error "wpe.sdc: no grade has a $grade_period ps clock" }

if {$mode eq "shift"} {
    set clk_period  5000
    set hclk_period 5000
} else {
    set clk_period  $grade_period
    set hclk_period 2000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay
# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en selects the scan input of every flop and opens every clock gate.
if {$mode eq "func"} {
    # Functional operation holds scan_en low, so only the data paths count.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift holds scan_en high: chains shift and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Neighbouring partitions drive every input, clocks included, from a
# BUFx2-class cell, and each output sees about 20 um of M4/M5 wire
# (0.17 fF/um) and one buffer input across the channel, so 4 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Pixel stream
set pixel_inputs [get_ports {px_data[*] px_region[*] px_plane[*] px_ref[*] px_valid}]
set_input_delay  {*}$clk_outside -max 300 $pixel_inputs
set_input_delay  {*}$clk_outside -min 0   $pixel_inputs
set_output_delay {*}$clk_outside -max 300 [get_ports px_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports px_ready]

# Record bus
set_input_delay  {*}$clk_outside -max 270 [get_ports rec_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports rec_ready]
set record_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$clk_outside -max 270 $record_outputs
set_output_delay {*}$clk_outside -min 0   $record_outputs

# AHB-Lite, with hresetn, which the fabric releases on hclk
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# Scan: chains 0 to 6 on clk, chain 7 on hclk
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside  -max 300  $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0    $clk_scan_inputs
set_output_delay {*}$clk_outside  -max 300  $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0    $clk_scan_outputs
set_input_delay  {*}$hclk_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. Thresholds cross on held data behind a
# handshake and counters cross Gray-coded through two-flop synchronisers, so
# no hold relation exists, while the delay stays bounded by one clk period to
# keep the Gray bits within one count of each other. The bound is the
# grade's period in shift mode too.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning (see above).
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous to both clocks and enters each domain only through a
# two-flop reset synchroniser, so it is bounded to one clk period and has
# no hold relation.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
