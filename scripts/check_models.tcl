# ----------------------------------------------------------------------------
# check_models.tcl   Timing models against the flat routed block
# ----------------------------------------------------------------------------
set views   $::env(VIEWS_DIR)
set handoff $::env(HANDOFF_DIR)
set work    $::env(CHECK_DIR)
set top     $::env(DESIGN_TOP)
file mkdir $work

set corners {SS TT FF}
set modes   {func shift}
set grade_period 625
if {[info exists ::env(CLK_PERIOD_PS)]} { set grade_period $::env(CLK_PERIOD_PS) }
set periods [dict create func [list clk $grade_period hclk 2000] shift {clk 5000 hclk 5000}]

# Agreement of a port's slack between block and model, in ps
proc tolerance {delay} { expr {max(2.0, 0.01 * abs($delay))} }

# Interface, ports, clock and budget in ps
set interfaces {
    {pixel stream in}  {px_data[*] px_region[*] px_plane[*] px_ref[*] px_valid}                   clk  300
    {px_ready}         {px_ready}                                                                 clk  300
    {rec_ready}        {rec_ready}                                                                clk  270
    {record out}       {rec_valid rec_data[*]}                                                    clk  270
    {AHB in}           {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}         hclk 1000
    {AHB out}          {hreadyout hrdata[*] hresp}                                                hclk 1000
    {scan in 0-6}      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} clk 300
    {scan out 0-6}     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} clk 300
    {scan in 7}        {scan_in[7]}                                                               hclk 1000
    {scan out 7}       {scan_out[7]}                                                              hclk 1000
    {reset}            {rst_n}                                                                    clk  0
}

proc interface_of {name} {
    global interfaces
    foreach {title patterns clock budget} $interfaces {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return [list $title $clock $budget] }
        }
    }
    return {}
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The shift model where one is kept, the func model otherwise
proc model_path {mode corner} {
    global views top
    set shift $views/${top}_shift_$corner.lib
    if {$mode eq "shift" && [file exists $shift]} { return $shift }
    return $views/${top}_$corner.lib
}

# ----------------------------------------------------------------------------
# One session: block or model, one mode and corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SIDE)]} {
    set side   $::env(CHECK_SIDE)
    set mode   $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set platform $::env(PLATFORM_DIR)
    source scripts/views.tcl
    set out [open $work/${side}_${mode}_$corner.txt w]

    if {$side eq "block"} {
        read_kit_liberty $platform $corner
        read_verilog $handoff/$top.v
        link_design $top
    } else {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        read_liberty [model_path $mode $corner]
        set cell [lindex [get_lib_cells */$top] 0]
        set widths {}
        foreach pin [get_lib_pins */$top/*] {
            if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
                set high [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit}]
                dict set widths $bus [list $direction $high]
            } else {
                dict set widths $name [list $direction -1]
            }
        }
        set declarations {}
        set pins {}
        dict for {name entry} $widths {
            lassign $entry direction high
            set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
            lappend declarations "  $direction $range$name;"
            lappend pins ".$name\($name\)"
        }
        set file [open $work/model_top.v w]
        puts $file "module model_top ([join [dict keys $widths] {, }]);"
        puts $file [join $declarations "\n"]
        puts $file "  $top block ([join $pins {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $work/model_top.v
        link_design model_top

        # The model holds no arc for scan_en, which case analysis holds in
        # both modes.
        set arcs 0
        foreach set [$cell timing_arc_sets] {
            set from [$set from]
            if {[[$set to] name] eq "scan_en" || ($from ne "NULL" && [$from name] eq "scan_en")} { incr arcs }
        }
        puts $out "scan_en_arcs $arcs"

        # Input pin capacitance, which holds a port's whole routed net
        set text [read_text [model_path $mode $corner]]
        foreach {-> name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);} $text] {
            puts $out "capacitance $name $capacitance"
        }
    }

    # Context of both sides, drivers last
    dict for {clock period} [dict get $periods $mode] {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 20 [all_clocks]
    set_clock_uncertainty -hold  8  [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -late  1.05 -net_delay
    if {$side eq "block"} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$::sram_macro]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$::sram_macro]
    } else {
        # The model's arcs carry the block's derates already.
        set_timing_derate -early 1.0 -cell_delay $cell
        set_timing_derate -late  1.0 -cell_delay $cell
    }
    if {$side eq "block" && $mode eq "shift"} {
        # The timer passes no rising edge through a clock gate whose test
        # enable is held at 1, which would leave every register behind a gate
        # untimed in shift. The case is set on the scan flops' SE pins
        # instead, and the gates' test enable is left free, so their clocks
        # pass as they do with scan_en high.
        set enables {}
        foreach register [all_registers -cells] {
            foreach pin [get_pins -quiet -of_objects $register] {
                if {[get_property $pin lib_pin_name] eq "SE"} { lappend enables $pin }
            }
        }
        set_case_analysis 1 $enables
        puts $out "scan_enables [llength $enables]"
    } else {
        set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    }
    set_load 4 [all_outputs]
    set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    if {$side eq "block"} {
        read_spef $handoff/${top}_$corner.spef
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
    }

    proc set_budgets {offsets} {
        global interfaces
        upvar $offsets offset
        foreach {title patterns clock budget} $interfaces {
            if {$title eq "reset"} continue
            set ports [get_ports $patterns]
            set inside $offset($clock)
            if {[get_property [lindex $ports 0] direction] eq "input"} {
                set_input_delay  -clock $clock -max [expr {$inside + $budget}] $ports
                set_input_delay  -clock $clock -min $inside $ports
            } else {
                set_output_delay -clock $clock -max [expr {$budget - $inside}] $ports
                set_output_delay -clock $clock -min [expr {-$inside}] $ports
            }
        }
    }

    proc slack_of {port kind} {
        set value [get_property $port slack_$kind]
        if {$value eq "" || abs($value) > 1e20} { return - }
        return [format %.3f $value]
    }

    # Mean register arrival of each clock, measured on the block, since the
    # budgets count from it. The model takes the block's figures.
    proc arrivals {kind} {
        global side out work mode corner
        if {$side eq "block"} {
            foreach clock {clk hclk} {
                set offset($clock) [mean_clock_arrival $clock]
                puts $out [format "%s %s %.4f" $kind $clock $offset($clock)]
            }
        } else {
            foreach line [split [read_text $work/block_${mode}_$corner.txt] "\n"] {
                if {[regexp "^$kind (\\S+) (\\S+)\$" $line -> clock value]} { set offset($clock) $value }
            }
        }
        return [array get offset]
    }

    # The ports first with ideal drivers, which the timer cannot take back
    # once a driving cell is set. A port that agrees only without drivers
    # owes its difference to the driver's load, which the model holds as
    # one pin capacitance and the block as the routed net.
    array set ideal [arrivals ideal]
    set_budgets ideal
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk scan_en}} continue
        puts $out "ideal_port $name [slack_of $port max] [slack_of $port min]"
    }

    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    array set mean [arrivals mean]
    if {$side eq "model"} {
        # The middle of the model's clock tree paths at an ideal edge, where a
        # top that knows only the model puts the neighbours' clock
        foreach clock {clk hclk} {
            set ends {}
            foreach kind {min_clock_tree_path max_clock_tree_path} {
                set pattern [string map [list CLOCK $clock KIND $kind] \
                    {pin\("CLOCK"\) \{.*?timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+),}]
                if {[regexp $pattern [read_text [model_path $mode $corner]] -> value]} { lappend ends $value }
            }
            if {[llength $ends] == 2} {
                set middle($clock) [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
                puts $out [format "middle %s %.4f" $clock $middle($clock)]
            }
        }
    }

    # Data path delay of the worst path at each port: from the port to the
    # register for an input, from the clock edge for an output
    proc path_delays {kind} {
        set delays {}
        foreach ends [list [all_inputs] [all_outputs]] from {1 0} {
            set option [expr {$from ? "-from" : "-to"}]
            set found [find_timing_paths $option $ends -path_delay $kind -group_path_count 1000000 \
                           -endpoint_path_count 4 -unique_paths_to_endpoint]
            foreach path $found {
                set slack [sta::time_sta_ui [$path slack]]
                set arrival [sta::time_sta_ui [$path data_arrival_time]]
                if {$from} {
                    set start [get_full_name [[[$path path] start_path] pin]]
                } else {
                    set start [get_full_name [$path pin]]
                }
                if {![dict exists $delays $start] || $slack < [lindex [dict get $delays $start] 0]} {
                    dict set delays $start [list $slack $arrival]
                }
            }
        }
        return $delays
    }

    set_budgets mean
    if {$side eq "block"} {
        set max_paths [path_delays max]
        set min_paths [path_delays min]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk scan_en}} continue
        set direction [get_property $port direction]
        set setup [slack_of $port max]
        set hold  [slack_of $port min]
        set delays {}
        foreach kind {max min} slack [list $setup $hold] {
            set delay -
            if {$side eq "block" && $slack ne "-"} {
                set paths [expr {$kind eq "max" ? $max_paths : $min_paths}]
                if {![dict exists $paths $name] || abs([lindex [dict get $paths $name] 0] - $slack) > 0.01} {
                    set option [expr {$direction eq "input" ? "-from" : "-to"}]
                    set path [lindex [find_timing_paths $option $port -path_delay $kind] 0]
                    dict set paths $name [list $slack [sta::time_sta_ui [$path data_arrival_time]]]
                }
                set arrival [lindex [dict get $paths $name] 1]
                set external 0.0
                lassign [interface_of $name] title clock budget
                if {$direction eq "input" && $title ne "reset"} {
                    set external [expr {$mean($clock) + ($kind eq "max" ? $budget : 0)}]
                }
                set delay [format %.3f [expr {$arrival - $external}]]
            }
            lappend delays $delay
        }
        puts $out "port $name $direction $setup $hold [join $delays]"
    }

    # The same ports with the neighbours' clock at the middle of the model's
    # clock tree paths
    if {$side eq "model" && [array size middle] == 2} {
        set_budgets middle
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {$name in {clk hclk scan_en}} continue
            puts $out "pin_clock $name [slack_of $port max] [slack_of $port min]"
        }
    }
    puts $out "end"
    close $out
    exit 0
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set threads 4
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "check_models: FAIL $text"
}

foreach mode $modes {
    foreach corner $corners {
        foreach side {block model} {
            set ::env(CHECK_SIDE)   $side
            set ::env(CHECK_MODE)   $mode
            set ::env(CHECK_CORNER) $corner
            set result $work/${side}_${mode}_$corner.txt
            file delete $result
            set start [clock seconds]
            set status [catch { exec [info nameofexecutable] -threads $threads -no_splash -exit [info script] \
                                    > $work/${side}_${mode}_$corner.log 2>@1 } message]
            puts [format "check_models: %-5s %-5s %s %4d s" $side $mode $corner [expr {[clock seconds] - $start}]]
            if {$status || ![file exists $result] || [lindex [split [string trim [read_text $result]] "\n"] end] ne "end"} {
                fail "$side session of $mode at $corner ended early ([file tail $work/${side}_${mode}_$corner.log])"
            }
        }
    }
}
unset ::env(CHECK_SIDE)
if {[llength $failures]} {
    puts "check_models: FAIL ([llength $failures])"
    exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Ports that the sign-off configuration allows to be unread or constant have
# no path, nor have the clocks and scan_en.
set allowed {}
foreach entry [lrange [split [string map {[[allow]] \x01} [read_text signoff/wpe.common.toml]] \x01] 1 end] {
    if {![regexp {names\s*=\s*\[(.*?)\]\s*\n\s*reason} $entry -> list]} {
        fail "unparsed allow entry in signoff/wpe.common.toml: [string range $entry 0 60]"
        continue
    }
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list] { lappend allowed $name }
}
if {![llength $allowed]} { fail "no allowed ports read from signoff/wpe.common.toml" }

proc allowed {name} {
    global allowed
    regsub {\[\d+\]$} $name {} bus
    expr {$name in $allowed || $bus in $allowed}
}

# Ports whose model figure cannot be compared, with the cause
set listed {
    rst_n "asynchronous, bounded by set_max_delay -ignore_clock_latency, which the model's setup arc cannot follow because it holds the clock tree inside it; no budget"
}

proc parse {path} {
    set rows {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        set number {(-?[0-9.]+|-)}
        if {[regexp "^port (\\S+) (input|output) $number $number $number $number\$" $line -> name direction setup hold setup_delay hold_delay]} {
            dict set rows port $name [list $direction $setup $hold $setup_delay $hold_delay]
        } elseif {[regexp "^(pin_clock|ideal_port) (\\S+) $number $number\$" $line -> kind name setup hold]} {
            dict set rows $kind $name [list $setup $hold]
        } elseif {[regexp {^(mean|middle|ideal) (clk|hclk) (-?[0-9.]+)$} $line -> kind clock value]} {
            dict set rows $kind $clock $value
        } elseif {[regexp {^(scan_en_arcs|scan_enables) (\d+)$} $line -> kind count]} {
            dict set rows $kind $count
        } elseif {[regexp {^capacitance (\S+) ([0-9.]+)$} $line -> name value]} {
            dict set rows capacitance $name $value
        } elseif {$line ne "end"} {
            fail "unparsed line in [file tail $path]: $line"
        }
    }
    return $rows
}

set report [open $work/check_models.rpt w]
puts $report "Timing models of $top against the flat routed block ($handoff/$top.v with ${top}_CORNER.spef)"
puts $report "Context: BUFx2_ASAP7_75t_R on every input, clocks included, 4 fF on every output, budgets of the specification"
puts $report "from the block's mean register arrival, uncertainty 20 ps setup and 8 ps hold, 5% derate on the block."
puts $report "Tolerance: max(2 ps, 1% of the block's path delay) on setup and hold slack of every port."
puts $report ""
set margins {}
set worst {}
set worst_free {}
foreach mode $modes {
    foreach corner $corners {
        set block [parse $work/block_${mode}_$corner.txt]
        set model [parse $work/model_${mode}_$corner.txt]
        set missing {}
        foreach {side rows sections} [list block $block [expr {$mode eq "shift" ? {port mean ideal ideal_port scan_enables} : {port mean ideal ideal_port}}] \
                                          model $model {port middle pin_clock ideal_port scan_en_arcs capacitance}] {
            foreach section $sections {
                if {![dict exists $rows $section]} { lappend missing "$section of ${side}_${mode}_$corner.txt" }
            }
        }
        if {[llength $missing]} {
            fail "report sections missing: [join $missing {, }]"
            continue
        }
        if {[dict get $model scan_en_arcs] != 0} {
            fail "[file tail [model_path $mode $corner]] gives scan_en [dict get $model scan_en_arcs] arcs"
        }

        puts $report [format "%s at %s: model %s, clk %s ps and hclk %s ps" $mode $corner [file tail [model_path $mode $corner]] \
            {*}[lmap clock {clk hclk} { lindex [dict get $periods $mode] [expr {[lsearch [dict get $periods $mode] $clock] + 1}] }]]
        puts $report [format "  mean register arrival on the block: clk %.1f ps, hclk %.1f ps; middle of the model's clock tree paths: clk %.1f ps, hclk %.1f ps" \
            [dict get $block mean clk] [dict get $block mean hclk] [dict get $model middle clk] [dict get $model middle hclk]]

        set table [open $work/ports_${mode}_$corner.txt w]
        puts $table [format "%-14s %-16s %9s %9s %7s %6s %9s %9s %7s %6s  %s" port interface \
            "setup blk" "setup mdl" diff tol "hold blk" "hold mdl" diff tol verdict]
        set outside {}
        set listed_ports {}
        dict for {name entry} [dict get $block port] {
            lassign $entry direction block_setup block_hold setup_delay hold_delay
            lassign [interface_of $name] title clock budget
            if {![dict exists $model port $name]} {
                fail "$mode $corner: $name is not a pin of the model"
                continue
            }
            lassign [dict get $model port $name] -> model_setup model_hold
            set differences {}
            set driven {}
            set verdict ok
            foreach kind {setup hold} blk [list $block_setup $block_hold] mdl [list $model_setup $model_hold] \
                    delay [list $setup_delay $hold_delay] {
                if {$blk eq "-" && $mdl eq "-"} {
                    lappend differences - -
                    if {![allowed $name] && !($name eq "rst_n" && $kind eq "hold")} {
                        set verdict "no $kind path"
                    }
                    continue
                }
                if {$blk eq "-" || $mdl eq "-"} {
                    lappend differences - -
                    if {$mode eq "shift" && $blk eq "-" && $direction eq "input"} {
                        set verdict "listed: model only, the block's scan flops take SI in shift, and the model's arcs hold no condition on scan_en"
                    } elseif {![string match listed* $verdict]} {
                        set verdict "$kind path on [expr {$blk eq "-" ? "the model" : "the block"}] only"
                    }
                    continue
                }
                set difference [expr {$mdl - $blk}]
                set limit [tolerance $delay]
                set ideal_block [lindex [dict get $block ideal_port $name] [expr {$kind eq "hold"}]]
                set ideal_model [lindex [dict get $model ideal_port $name] [expr {$kind eq "hold"}]]
                lappend differences [format %+.2f $difference] [format %.2f $limit]
                if {abs($difference) > $limit} {
                    if {$verdict eq "ok"} { set verdict "$kind outside" }
                    set free none
                    if {$ideal_block ne "-" && $ideal_model ne "-"} { set free [expr {$ideal_model - $ideal_block}] }
                    lappend driven $free $limit
                }
                set key [list $mode $corner $title $kind]
                if {![dict exists $listed $name] && (![dict exists $worst $key] || abs($difference) > abs([dict get $worst $key]))} {
                    dict set worst $key $difference
                }
                if {![dict exists $listed $name] && $ideal_block ne "-" && $ideal_model ne "-"} {
                    set free [expr {$ideal_model - $ideal_block}]
                    if {![dict exists $worst_free $key] || abs($free) > abs([dict get $worst_free $key])} {
                        dict set worst_free $key $free
                    }
                }
            }
            if {$verdict ne "ok" && ![string match listed* $verdict]} {
                set pin [expr {$direction eq "input" ? $name : $clock}]
                set capacitance [expr {[dict exists $model capacitance $pin] ? [dict get $model capacitance $pin] : 0}]
                if {[dict exists $listed $name]} {
                    set verdict "listed: [dict get $listed $name]"
                } elseif {[string match *outside $verdict] && [llength $driven] && \
                          ![llength [lmap {free limit} $driven { expr {$free eq "none" || abs($free) > $limit ? 1 : [continue]} }]]} {
                    set verdict [format "%s, listed: driver's load, %s ps without drivers (%s %.1f fF)" $verdict \
                        [join [lmap {free limit} $driven { format %+.2f $free }] /] $pin $capacitance]
                }
            }
            if {$verdict ne "ok" && ![string match *listed* $verdict]} { lappend outside "$name ($verdict)" }
            if {[string match *listed* $verdict]} { lappend listed_ports "$name ([regsub {, listed: } $verdict {: }])" }
            lassign $differences setup_difference setup_limit hold_difference hold_limit
            puts $table [format "%-14s %-16s %9s %9s %7s %6s %9s %9s %7s %6s  %s" $name $title \
                $block_setup $model_setup $setup_difference $setup_limit $block_hold $model_hold $hold_difference $hold_limit $verdict]

            # Margins from the clock pin
            if {[dict exists $model pin_clock $name] && $title ne "reset"} {
                lassign [dict get $model pin_clock $name] pin_setup pin_hold
                foreach kind {setup hold} blk [list $block_setup $block_hold] pin [list $pin_setup $pin_hold] {
                    if {$blk eq "-" || $pin eq "-"} continue
                    set key [list $mode $corner $title $kind]
                    if {[dict exists $margins $key]} {
                        lassign [dict get $margins $key] least_blk least_pin
                        set blk [expr {min($blk, $least_blk)}]
                        set pin [expr {min($pin, $least_pin)}]
                    }
                    dict set margins $key [list $blk $pin]
                }
            }
        }
        close $table
        foreach text $outside { fail "$mode $corner: $text" }
        puts $report [format "  %d ports compared, %d outside the tolerance and not listed, %d listed (ports_%s_%s.txt)" \
            [dict size [dict get $block port]] [llength $outside] [llength $listed_ports] $mode $corner]
        if {$mode eq "shift"} {
            puts $report "  scan flops held in shift by their SE pins: [dict get $block scan_enables]"
        }
        foreach text [concat $outside $listed_ports] { puts $report "    $text" }
        puts $report ""
    }
}

# Worst difference by interface, with drivers and without
puts $report "Worst difference of slack, model minus block, in ps, by interface (rst_n left out), with the"
puts $report "BUFx2 drivers of the context and with ideal drivers"
puts $report [format "%-6s %-3s %-16s %8s %8s %10s %10s" mode corner interface setup hold "setup, id" "hold, id"]
foreach mode $modes {
    foreach corner $corners {
        foreach {title patterns clock budget} $interfaces {
            if {$title eq "reset"} continue
            set values {}
            foreach table [list $worst $worst_free] {
                foreach kind {setup hold} {
                    set key [list $mode $corner $title $kind]
                    if {[dict exists $table $key]} {
                        lappend values [format %+.2f [dict get $table $key]]
                    } else {
                        lappend values -
                    }
                }
            }
            puts $report [format "%-6s %-3s %-16s %8s %8s %10s %10s" $mode $corner $title {*}$values]
        }
    }
}
puts $report ""

# Block's margin against the model's, read from the clock pin
puts $report "Worst slack by interface: the block from its mean register arrival, the model with the neighbours'"
puts $report "clock at the middle of its clock tree paths (ps)"
puts $report [format "%-6s %-3s %-16s %10s %10s %8s %10s %10s %8s" mode corner interface "setup blk" "setup mdl" diff "hold blk" "hold mdl" diff]
foreach mode $modes {
    foreach corner $corners {
        foreach {title patterns clock budget} $interfaces {
            set values {}
            foreach kind {setup hold} {
                set key [list $mode $corner $title $kind]
                if {![dict exists $margins $key]} { lappend values - - -; continue }
                lassign [dict get $margins $key] blk pin
                lappend values [format %+.1f $blk] [format %+.1f $pin] [format %+.1f [expr {$pin - $blk}]]
            }
            if {[lsearch -exact $values -] >= 0 && $title eq "reset"} continue
            puts $report [format "%-6s %-3s %-16s %10s %10s %8s %10s %10s %8s" $mode $corner $title {*}$values]
        }
    }
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL ([llength $failures])" : "PASS"}]
close $report

if {[llength $failures]} {
    puts "check_models: FAIL ([llength $failures]), report $work/check_models.rpt"
    exit 1
}
puts "check_models: PASS, report $work/check_models.rpt"
