# ----------------------------------------------------------------------------
# check_sdc.tcl   Hand-off SDC re-timed against the sign-off constraints
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with PLATFORM_DIR, DESIGN_TOP,
# SRAM_MACRO, SRAMS_PER_GROUP and CHECK_DIR set. VIEWS_DIR holds the SDC
# files under test (a view's file of each corner where the set has one),
# HANDOFF_DIR the SPEF copies, LAYOUT_DEF the routed DEF and SIGNOFF_DIR the
# sign-off runs, one folder a configuration. CHECK_VIEWS and CHECK_CORNERS
# narrow the run, CHECK_THREADS sets each session's threads.
#
# Each SDC and corner is timed twice on the flat routed block, in two
# sessions run side by side: once with the hand-off SDC, once with the
# sign-off's own constraints and [[mode]] variables (the reference). The
# sessions write their figures to CHECK_DIR and this script compares them.
set platform $::env(PLATFORM_DIR)
set top      $::env(DESIGN_TOP)
set work     $::env(CHECK_DIR)
set views    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views/$top"}]
set handoff  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/$top/handoff"}]
set layout   [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/$top/final.def"}]
set signoff  [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set corners  [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "SS TT FF"}]
set threads  [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
file mkdir $work
source scripts/views.tcl

# Hand-off SDC views and the sign-off configuration of each. 1g6_ names
# wpe's 1.6 GHz grade.
if {$top eq "wpe"} {
    set sdc_views {func wpe shift wpe 1g6_func wpe_1g6 1g6_shift wpe_1g6}
} else {
    set sdc_views [list func $top shift $top]
}
if {[info exists ::env(CHECK_VIEWS)]} {
    set sdc_views [dict filter $sdc_views script {view config} { expr {$view in $::env(CHECK_VIEWS)} }]
}

# Port groups of the read-back (scripts/check_views.tcl), by name
set port_groups {
    {pixel stream in}  {px_data[*] px_region[*] px_plane[*] px_ref[*] px_valid}
    {px_ready}         {px_ready}
    {rec_ready}        {rec_ready}
    {record out}       {rec_valid rec_data[*]}
    {AHB in}           {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    {AHB out}          {hreadyout hrdata[*] hresp}
    {scan in 0-6}      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    {scan out 0-6}     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    {scan in 7}        {scan_in[7]}
    {scan out 7}       {scan_out[7]}
}
# Ports outside the groups: the clocks, the asynchronous reset (timed by its
# exception) and the scan enable, held by case analysis
set ungrouped {clk hclk rst_n scan_en}

set tolerance 0.5

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Commands of an SDC file, continuation lines joined
proc sdc_commands {path} {
    set commands {}
    foreach line [split [string map {"\\\n" " "} [read_text $path]] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend commands $line
    }
    return $commands
}

# Path exceptions of the sign-off's constraints: {label command options}, with
# options as find_timing_paths takes them. A line of another form stops the
# check, so no exception goes unjudged.
proc exceptions_of {paths} {
    set found {}
    foreach path $paths {
        foreach command [sdc_commands $path] {
            set name [lindex [split $command] 0]
            if {$name ni {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}} continue
            if {$name in {set_clock_groups set_disable_timing}} {
                error "unparsed exception in $path: $command"
            }
            set options {}
            set label $name
            set rest $command
            foreach {whole key objects} [regexp -all -inline -- {-(from|to|through) \[([^\]]*)\]} $command] {
                lappend options -$key "\[$objects\]"
                append label " -$key [lrange $objects 1 end]"
                set rest [string map [list $whole ""] $rest]
            }
            set words [lrange [split [regsub -all {\s+} [string trim $rest] " "]] 1 end]
            set values 0
            foreach word $words {
                if {$word in {-setup -hold}} {
                    append label " $word"
                } elseif {$word in {-ignore_clock_latency -start -end}} {
                } elseif {[regexp {^(\$[A-Za-z_]+|[0-9.]+)$} $word] && $name ne "set_false_path"} {
                    incr values
                } else {
                    error "unparsed word $word in $path: $command"
                }
            }
            if {![llength $options] || ($name ne "set_false_path" && $values != 1)} {
                error "unparsed exception in $path: $command"
            }
            lappend found [list $label $name $options]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# One session: one SDC at one corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SDC_SIDE)]} {
    set side    $::env(CHECK_SDC_SIDE)
    set corner  $::env(CHECK_SDC_CORNER)
    set view    $::env(CHECK_SDC_VIEW)
    set run     $::env(CHECK_SDC_RUN)
    set result  $::env(CHECK_SDC_RESULT)
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    set out [open $result.part w]

    # Both sessions read the Liberty files that the sign-off read.
    set ::liberty_copies $run/liberty
    read_kit_lefs $platform
    read_def $layout
    read_kit_liberty $platform $corner
    read_spef $handoff/${top}_$corner.spef

    if {$side eq "handoff"} {
        if {[catch { read_sdc $::env(CHECK_SDC_FILE) } message]} {
            puts $out "error\t[string map {\n { }} $message]"
            close $out
            file rename -force $result.part $result
            exit 0
        }
    } else {
        # As the sign-off reads them: the mode's variables in the
        # environment and as globals, the tree built, clocks propagated
        set ::clock_tree_built 1
        foreach {name value} $::env(CHECK_SDC_VARS) {
            set ::env($name) $value
            set ::$name $value
        }
        foreach path $::env(CHECK_SDC_FILES) {
            uplevel #0 [list source $path]
        }
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} { set_propagated_clock $clock }
        }
    }

    # Constraint check, each finding with its objects
    sta::redirect_string_begin
    check_setup -verbose
    set text [sta::redirect_string_end]
    set kind ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: (.*)$} $line -> kind]} {
            set kind [regsub -all {\d+} $kind N]
            puts $out "check_setup\t$kind\t"
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> object]} {
            puts $out "check_setup\t$kind\t$object"
        } else {
            puts $out "error\tunparsed check_setup line: $line"
        }
    }

    # {count worst worst_end} over the endpoints of the paths found
    proc figures {side args} {
        set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 10000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
        set ends {}
        set worst ""
        set worst_end ""
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            dict set ends [get_full_name [$path pin]] 1
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [$path pin]]
            }
        }
        return [list [dict size $ends] $worst $worst_end]
    }

    proc emit {kind name options} {
        lassign [figures max {*}$options] setup_count setup
        lassign [figures min {*}$options] hold_count hold
        puts $::out [join [list $kind $name $setup $setup_count $hold $hold_count] \t]
    }

    # Interfaces: inputs from their ports, outputs to them
    set grouped {}
    foreach {name patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            puts $out "error\tno port matches group $name"
            continue
        }
        foreach port $ports { dict set grouped [get_full_name $port] 1 }
        set direction [get_property [lindex $ports 0] direction]
        emit group $name [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
    }
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} continue
        set name [get_full_name $port]
        if {![dict exists $grouped $name] && $name ni $ungrouped} {
            puts $out "error\tport $name is in no group"
        }
    }

    # Register to register, the SRAMs counted as registers
    set starts [all_registers -clock_pins]
    set ends   [all_registers -data_pins]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"]] {
        if {[get_property $pin is_clock]} {
            lappend starts $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend ends $pin
        }
    }
    emit group internal [list -from $starts -to $ends]

    # Exceptions of the sign-off's constraints
    foreach exception [exceptions_of $::env(CHECK_SDC_FILES)] {
        lassign $exception label command options
        set evaluated {}
        foreach {key objects} $options { lappend evaluated $key [uplevel #0 [list subst $objects]] }
        emit exception $label $evaluated
    }

    # Worst slack at register and at port endpoints, as the sign-off's
    # report gives them
    foreach {side item} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -group_path_count 10000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst {}
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            set key [expr {[[$path pin] is_top_level_port] ? "output_$item" : $item}]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack [get_full_name [$path pin]]]
            }
        }
        dict for {key value} $worst { puts $out [join [list worst $key {*}$value] \t] }
    }
    close $out
    file rename -force $result.part $result
    exit 0
}

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------
set failures 0

proc verdict {name ok text} {
    global failures
    puts "check_sdc: [format %-28s $name] [expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} { incr failures }
}

proc give_up {text} {
    puts "check_sdc: FAIL ($text)"
    exit 1
}

# [[mode]] entries of a sign-off configuration: {name {sdc files} {vars}}
proc config_modes {config} {
    set script {
import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", []):
    names = " ".join("{%s} {%s}" % item for item in mode.get("vars", {}).items())
    print("{%s} {%s} {%s}" % (mode["name"], " ".join(mode["sdc"]), names))
}
    return [split [exec python3 -c $script signoff/$config.toml] "\n"]
}

# Slack items of a sign-off run's report: {name value_ps}
proc report_slack {path} {
    set script {
import json, sys
for item in json.load(open(sys.argv[1]))["checks"]["slack"]["items"]:
    print(item["name"] + "\t" + item["text"])
}
    set items {}
    foreach line [split [exec python3 -c $script $path] "\n"] {
        lassign [split $line \t] name text
        if {[regexp {^(?:setup|hold|output_setup|output_hold)/} $name]} {
            if {![regexp {^(-?[0-9.]+(?:e[-+]?\d+)?) ns} $text -> value]} {
                give_up "unparsed slack item in $path: $line"
            }
            dict set items $name [expr {$value * 1000.0}]
        }
    }
    return $items
}

proc session_figures {path} {
    set figures {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            group - exception { dict set figures [lrange $fields 0 1] [lrange $fields 2 end] }
            worst             { dict set figures [list worst [lindex $fields 1]] [lrange $fields 2 end] }
            check_setup       { dict set figures [list check_setup [lindex $fields 1] [lindex $fields 2]] 1 }
            error             { dict lappend figures error [lindex $fields 1] }
            default           { give_up "unparsed line in $path: $line" }
        }
    }
    return $figures
}

proc differ {first second} {
    if {$first eq "" || $second eq ""} { return [expr {$first ne $second}] }
    expr {abs($first - $second) > $::tolerance}
}

proc show {value} {
    expr {$value eq "" ? "none" : [format %.2f $value]}
}

# Commands that write_sdc puts in a hand-off SDC
set known_commands {current_design create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_transition set_input_delay set_output_delay
    set_driving_cell set_input_transition set_load set_false_path set_max_delay set_min_delay
    set_multicycle_path set_case_analysis set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout}

dict for {view config} $sdc_views {
    set mode [regsub {^1g6_} $view {}]
    set run  $signoff/$config
    foreach path [list $run/report.json signoff/$config.toml $layout] {
        if {![file isfile $path]} { give_up "no $path" }
    }
    set entry [lsearch -inline -index 0 [config_modes $config] $mode]
    if {$entry eq ""} { give_up "no \[\[mode\]\] $mode in signoff/$config.toml" }
    lassign $entry -> files vars
    set reported [report_slack $run/report.json]
    if {[catch { exceptions_of $files } exceptions]} { give_up $exceptions }
    set expected {}
    foreach exception $exceptions { dict incr expected [lindex $exception 1] }

    # One SDC a corner where the set holds them, else one for the view
    set sdc_files {}
    foreach corner $corners {
        set path $views/${top}_${view}_$corner.sdc
        if {![file isfile $path]} { set path $views/${top}_$view.sdc }
        if {![file isfile $path]} { give_up "no $path" }
        dict set sdc_files $corner $path
    }

    # Every command of the SDC is one the writer makes, and it carries each
    # exception of the sign-off's constraints once.
    foreach sdc [lsort -unique [dict values $sdc_files]] {
        set counts {}
        foreach command [sdc_commands $sdc] {
            set name [lindex [split $command] 0]
            if {$name ni $known_commands} { give_up "unparsed line in $sdc: $command" }
            dict incr counts $name
        }
        set ok 1
        set text {}
        foreach name {set_false_path set_max_delay set_min_delay set_multicycle_path} {
            set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
            set have [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
            if {$want != $have} { set ok 0 }
            if {$want || $have} { lappend text "$name $have of $want" }
        }
        verdict "$view exceptions" $ok "[file tail $sdc] against [join $files {, }]: [join $text {, }]"
    }

    foreach corner $corners {
        # Both sessions at once
        set channels {}
        foreach side {handoff reference} {
            set result $work/${view}_${corner}_$side.tsv
            file delete $result
            set ::env(CHECK_SDC_SIDE)   $side
            set ::env(CHECK_SDC_CORNER) $corner
            set ::env(CHECK_SDC_VIEW)   $view
            set ::env(CHECK_SDC_FILE)   [dict get $sdc_files $corner]
            set ::env(CHECK_SDC_RUN)    $run
            set ::env(CHECK_SDC_RESULT) $result
            set ::env(CHECK_SDC_FILES)  $files
            set ::env(CHECK_SDC_VARS)   [concat $vars [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
                SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]]]
            lappend channels $side [open "|[list [info nameofexecutable] -threads $threads -no_splash -exit [info script] \
                >& $work/${view}_${corner}_$side.log]" w]
        }
        foreach {side channel} $channels {
            if {[catch { close $channel } message]} {
                give_up "$view $corner $side session failed, see $work/${view}_${corner}_$side.log"
            }
            set result $work/${view}_${corner}_$side.tsv
            if {![file exists $result]} {
                give_up "$view $corner $side session wrote no figures, see $work/${view}_${corner}_$side.log"
            }
            set figures($side) [session_figures $result]
        }
        foreach name {CHECK_SDC_SIDE CHECK_SDC_CORNER CHECK_SDC_VIEW CHECK_SDC_FILE CHECK_SDC_RUN CHECK_SDC_RESULT CHECK_SDC_FILES CHECK_SDC_VARS} {
            unset ::env($name)
        }

        foreach side {handoff reference} {
            if {[dict exists $figures($side) error]} {
                verdict "$view $corner $side" 0 [join [dict get $figures($side) error] "; "]
            }
        }
        if {[dict exists $figures(handoff) error] || [dict exists $figures(reference) error]} continue

        # The reference reproduces the sign-off's own figures.
        set ok 1
        set text {}
        foreach item {setup output_setup hold output_hold} {
            set name $item/$mode/$corner
            if {![dict exists $reported $name] || ![dict exists $figures(reference) [list worst $item]]} {
                set ok 0
                lappend text "$item missing"
                continue
            }
            set value [lindex [dict get $figures(reference) [list worst $item]] 0]
            if {[differ $value [dict get $reported $name]]} { set ok 0 }
            lappend text [format "%s %.2f (report %.2f)" $item $value [dict get $reported $name]]
        }
        verdict "$view $corner reference" $ok [join $text ", "]
        puts "check_sdc: $view $corner hand-off [file tail [dict get $sdc_files $corner]]"

        # Constraint check
        set found {}
        foreach side {handoff reference} {
            set items($side) [lsort [lmap key [dict keys $figures($side)] {
                expr {[lindex $key 0] eq "check_setup" ? [lrange $key 1 2] : [continue]}
            }]]
        }
        set kinds {}
        foreach item $items(handoff) {
            lassign $item kind object
            if {$object ne ""} { dict incr kinds $kind }
        }
        verdict "$view $corner check_setup" [expr {$items(handoff) eq $items(reference)}] \
            [format "hand-off findings %s the reference's: %s" \
                [expr {$items(handoff) eq $items(reference) ? "equal" : "differ from"}] \
                [join [lmap {kind count} $kinds { format "%s (%d)" [regsub {^There (are|is) N } $kind {}] $count }] ", "]]

        # Interfaces and exceptions
        dict for {key reference} $figures(reference) {
            if {[lindex $key 0] ni {group exception}} continue
            lassign $reference setup setup_count hold hold_count
            if {![dict exists $figures(handoff) $key]} {
                verdict "$view $corner [lindex $key 1]" 0 "missing in the hand-off session"
                continue
            }
            lassign [dict get $figures(handoff) $key] got_setup got_setup_count got_hold got_hold_count
            set ok [expr {![differ $setup $got_setup] && ![differ $hold $got_hold] \
                          && $setup_count == $got_setup_count && $hold_count == $got_hold_count}]

            # A group that the reference finds no path in, or an exception
            # that matches none, would pass on two empty readings.
            set empty ""
            if {[lindex $key 0] eq "group" && ($setup_count == 0 || $hold_count == 0)} {
                set empty ", no endpoints in the reference"
            } elseif {$setup_count + $hold_count == 0} {
                set empty ", matches no path in the reference"
            }
            if {$empty ne ""} { set ok 0 }
            verdict "$view $corner [lindex $key 1]" $ok [format \
                "setup %8s %8s ps %5d %5d ends   hold %8s %8s ps %5d %5d ends%s" \
                [show $got_setup] [show $setup] $got_setup_count $setup_count \
                [show $got_hold] [show $hold] $got_hold_count $hold_count $empty]
        }
    }
}

if {$failures} {
    puts "check_sdc: FAIL ($failures)"
    exit 1
}
puts "check_sdc: PASS"
