# ----------------------------------------------------------------------------
# check_views.tcl   Hand-off views read back in a two-instance top
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with HANDOFF_DIR, CHECK_DIR and
# PLATFORM_DIR set. Exits 1 on a missing view, a view that does not load,
# ports that differ between netlist, LEF and Liberty, LEF obstructions that
# differ from the die less the pin windows, a port without its arcs, a model
# slower than the clock or a port budget that the model overruns.
# The netlist cannot be linked beside the Liberty cell of the same name, so
# the script links it, with each mode's SDC, in a session of its own
# (VIEWS_MODE set).
set_thread_count 4
set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(CHECK_DIR)
file mkdir $work
source scripts/views.tcl

# The kit's Liberty warns of timing groups on output pins, and its FF view
# lacks a few arcs of the SS view.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set top $::env(DESIGN_TOP)
set corners {SS TT FF}
# SDC views by grade and mode, with their clock periods. wpe's top is timed
# at the 1.6 GHz grade, each derivative at its only grade.
if {$top eq "wpe"} {
    set sdc_views {1g6_func  {clk 625  hclk 2000}
                   1g6_shift {clk 5000 hclk 5000}
                   func      {clk 680  hclk 2000}
                   shift     {clk 5000 hclk 5000}}
} else {
    set sdc_views {func      {clk 680  hclk 2000}
                   shift     {clk 5000 hclk 5000}}
}
set modes   [dict keys $sdc_views]
set periods [dict get $sdc_views [lindex $modes 0]]
set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "check_views: $name PASS $text"
    } else {
        puts "check_views: $name FAIL $text"
        incr failures
    }
}

proc give_up {name text} {
    puts "check_views: $name FAIL $text"
    puts "check_views: FAIL (cannot go on)"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Netlist and SDC, in a session of their own
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    if {[catch {
        read_kit_lefs $platform
        read_kit_liberty $platform SS
        read_verilog $handoff/$top.v
        link_design $top
    } message]} {
        give_up netlist "$top.v does not link to the kit: $message"
    }
    set block [ord::get_db_block]
    set file [open $work/netlist_ports_$mode.txt w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        puts $file "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
    close $file
    set cells [llength [$block getInsts]]
    set physical 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { incr physical }
    }
    verdict netlist_$mode [expr {$physical == 0}] \
        "$top.v links to the kit's LEF and SS Liberty: $cells instances, $physical fill or tap cells"

    # Stitched chains: each scan_in reaches a register, each scan_out comes
    # from one. The RTL ties scan_out low before stitching.
    if {$mode eq "func"} {
        set registers {}
        foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
        set open {}
        foreach index {0 1 2 3 4 5 6 7} {
            set ends 0
            foreach cell [concat [get_fanout -from [get_ports scan_in\[$index\]] -endpoints_only -only_cells] \
                                 [get_fanin -to [get_ports scan_out\[$index\]] -startpoints_only -only_cells]] {
                incr ends [dict exists $registers [get_full_name $cell]]
            }
            if {$ends < 2} { lappend open $index }
        }
        verdict scan [expr {![llength $open]}] "every scan_in and scan_out of the eight chains meets a register[expr {[llength $open] ? ", chains open: $open" : ""}]"
    }

    # Each SPEF must annotate every net that has a load. Unread inputs and
    # the unused outputs of adders drive nets without wires.
    if {$mode eq "func"} {
        foreach corner $corners {
            if {[catch { read_spef $handoff/${top}_$corner.spef } message]} {
                give_up spef "${top}_$corner.spef does not load: $message"
            }
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set text [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
                give_up spef "no annotation report for ${top}_$corner.spef: [string trim $text]"
            }
            set missing {}
            foreach name [lrange [split [string trim $text] "\n"] 1 end] {
                set name [string trim $name]
                if {[string match */* $name]} {
                    set net [get_nets -quiet -of_objects [get_pins $name]]
                } else {
                    set net [get_nets -quiet $name]
                }
                if {![llength $net] || $net eq "NULL"} continue
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                  [get_ports -quiet -of_objects $net -filter "direction == output"]]
                if {[llength $loads]} { lappend missing $name }
            }
            verdict spef_$corner [expr {![llength $missing]}] [format "${top}_%s.spef annotates every loaded net, %d drivers without a load left out%s" \
                $corner [expr {$count - [llength $missing]}] [expr {[llength $missing] ? "; missing [llength $missing]: [lrange $missing 0 4]" : ""}]]
        }
    }

    if {[catch { read_sdc $handoff/${top}_${mode}_SS.sdc } message]} {
        give_up sdc_$mode "${top}_${mode}_SS.sdc does not load: $message"
    }
    set ok 1
    set found {}
    dict for {clock period} [dict get $sdc_views $mode] {
        set clocks [get_clocks -quiet $clock]
        if {![llength $clocks]} {
            set ok 0
            lappend found "$clock none"
            continue
        }
        set read [get_property $clocks period]
        if {abs($read - $period) > 0.01} { set ok 0 }
        lappend found [format "%s %g ps" $clock $read]
    }
    verdict sdc_$mode $ok "${top}_${mode}_SS.sdc loads on the netlist: [join $found {, }]"
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------
set views [list $top.lef $top.v $top.gds]
foreach corner $corners { lappend views ${top}_$corner.lib ${top}_$corner.spef }
foreach mode $modes {
    foreach corner $corners { lappend views ${top}_${mode}_$corner.sdc }
}
set missing {}
foreach view $views {
    if {![file isfile $handoff/$view] || [file size $handoff/$view] == 0} { lappend missing $view }
}
if {[llength $missing]} { give_up views "missing or empty in $handoff: [join $missing {, }]" }
verdict views 1 "[llength $views] views in $handoff"

foreach mode $modes {
    file delete $work/netlist_ports_$mode.txt
    set ::env(VIEWS_MODE) $mode
    set status [catch { exec [info nameofexecutable] -threads 4 -no_splash -exit [info script] 2>@1 } output]
    unset ::env(VIEWS_MODE)
    set lines [lsearch -all -inline [split $output "\n"] "check_views: *"]
    foreach line $lines { puts $line }
    if {![file exists $work/netlist_ports_$mode.txt] || ![llength $lines]} {
        give_up netlist_$mode "the session of mode $mode ended early: [lindex [split [string trim $output] "\n"] end]"
    }
    if {$status} { incr failures }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {[catch {
    read_kit_lefs $platform
    read_lef $handoff/$top.lef
} message]} {
    give_up lef "$top.lef does not load: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { give_up lef "$top.lef holds no macro $top" }
set unit   [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

set lef_ports {}
set edges {}
set bare {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        set straps 0
        foreach box $boxes {
            if {[[$box getTechLayer] getName] eq "M9" && [$box yMax] - [$box yMin] == $height} { incr straps }
        }
        dict set supplies $name [list [$mterm getSigType] $layers $straps]
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    if {![llength $boxes]} { lappend bare $name; continue }
    set box [lindex $boxes 0]
    set edge inside
    if {[$box xMin] == 0}       { set edge west }
    if {[$box xMax] == $width}  { set edge east }
    if {[$box yMin] == 0}       { set edge south }
    if {[$box yMax] == $height} { set edge north }
    dict lappend edges "$edge [[$box getTechLayer] getName]" $name
}
set placed [lmap {key names} $edges { format "%d %s" [llength $names] $key }]
set inside [llength [lsearch -all [dict keys $edges] "inside *"]]
verdict lef_pins [expr {[dict size $lef_ports] > 0 && ![llength $bare] && !$inside}] \
    "[dict size $lef_ports] signal pins: [join $placed {, }][expr {[llength $bare] ? ", no shape: $bare" : ""}]"

set ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
set text {}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} { lappend text "$name missing"; continue }
    lassign [dict get $supplies $name] kind layers straps
    if {$kind ne $use || "M9" ni $layers || $straps == 0} { set ok 0 }
    lappend text "$name $kind on [join $layers {, }], $straps full-height straps"
}
verdict lef_supplies $ok [join $text {, }]

# Every routing layer below M9 must be blocked over the whole die except a
# window at each signal pin of that layer: the pin's depth, and one routing
# pitch either side across the layer's direction. The check runs slab by
# slab along x, so that each slab's blocked spans can be compared exactly.
proc merged {intervals} {
    set spans {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$high <= $low} continue
        if {[llength $spans] && $low <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
        } else {
            lappend spans [list $low $high]
        }
    }
    return $spans
}

proc gaps {low high intervals} {
    set open {}
    set at $low
    foreach span [merged $intervals] {
        lassign $span start end
        if {$start > $at} { lappend open [list $at $start] }
        set at [expr {max($at, $end)}]
    }
    if {$at < $high} { lappend open [list $at $high] }
    return $open
}

set windows {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set pitch [$layer getPitch]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set y0 [expr {max(0, $y0 - $pitch)}]
                set y1 [expr {min($height, $y1 + $pitch)}]
            } else {
                set x0 [expr {max(0, $x0 - $pitch)}]
                set x1 [expr {min($width, $x1 + $pitch)}]
            }
            dict lappend windows [$layer getName] [list $x0 $y0 $x1 $y1]
        }
    }
}
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set faults {}
set counts {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set open  [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
    set rects [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
    set cuts [list 0 $width]
    foreach box [concat $open $rects] {
        foreach x [list [lindex $box 0] [lindex $box 2]] {
            if {$x > 0 && $x < $width} { lappend cuts $x }
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set wrong 0
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
        set across {}
        foreach box $open {
            if {[lindex $box 0] <= $start && [lindex $box 2] >= $end} { lappend across [list [lindex $box 1] [lindex $box 3]] }
        }
        set covers {}
        foreach box $rects {
            if {[lindex $box 0] <= $start && [lindex $box 2] >= $end} {
                lappend covers [list [expr {max(0, [lindex $box 1])}] [expr {min($height, [lindex $box 3])}]]
            }
        }
        if {[merged $covers] ne [merged [gaps 0 $height $across]]} { incr wrong }
    }
    if {$wrong} { lappend faults "$layer $wrong slabs" }
    lappend counts "$layer [llength $open]"
}
verdict lef_obstructions [expr {![llength $faults]}] [format "%s x %s um, M1 to M8 blocked over the die except the pin windows (%s)%s" \
    [expr {double($width) / $unit}] [expr {double($height) / $unit}] [join $counts {, }] \
    [expr {[llength $faults] ? ", wrong in $faults" : ""}]]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    if {[catch {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $handoff/${top}_$corner.lib
    } message]} {
        give_up liberty "${top}_$corner.lib does not load: $message"
    }
    if {![llength [get_lib_cells -quiet ${top}_$corner/$top]]} { give_up liberty "${top}_$corner.lib holds no cell $top" }
}

# {port {{role clock} ...}} of one corner's model; setup and hold sit on the
# data pin, clock to output on the output and the clock tree paths on the
# clock.
proc liberty_arcs {corner} {
    global top
    set cell [get_lib_cells ${top}_$corner/$top]
    set arcs {}
    foreach set [$cell timing_arc_sets] {
        set from [$set from]
        dict lappend arcs [[$set to] name] [list [$set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
    }
    return $arcs
}

proc liberty_ports {corner} {
    global top
    set ports {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        dict set ports [get_property $pin name] [get_property $pin direction]
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The netlist, the LEF and each Liberty must name the same ports, each in the
# same direction.
proc netlist_ports {path} {
    set ports {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        dict set ports {*}$line
    }
    return $ports
}

proc compare {reference other} {
    set differ {}
    dict for {name direction} $reference {
        if {![dict exists $other $name]} {
            lappend differ "$name missing"
        } elseif {[dict get $other $name] ne $direction} {
            lappend differ "$name [dict get $other $name]"
        }
    }
    foreach name [dict keys $other] {
        if {![dict exists $reference $name]} { lappend differ "$name extra" }
    }
    return $differ
}

set netlist [netlist_ports $work/netlist_ports_func.txt]
set sources [list LEF $lef_ports]
foreach corner $corners { lappend sources $corner [liberty_ports $corner] }
set text {}
set ok 1
foreach {name ports} $sources {
    set differ [compare $netlist $ports]
    if {[llength $differ]} {
        set ok 0
        lappend text "$name: [llength $differ] differ ([join [lrange $differ 0 4] {, }])"
    }
}
verdict ports $ok [expr {$ok ? "[dict size $netlist] ports agree in netlist, LEF, SS, TT and FF" : [join $text {; }]}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Name, ports, clock and budget in ps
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
}

# The clock of a port's interface
proc port_clock {name} {
    global interfaces
    foreach {title patterns clock budget} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $clock }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Ports that the shared sign-off configuration allows to be unread or constant have
# no arc, nor has scan_en, which func holds at 0. rst_n is asynchronous and
# has no hold relation.
proc allowed_names {path} {
    set names {}
    foreach block [lrange [split [string map {"\[\[allow\]\]" \x01} [read_text $path]] \x01] 1 end] {
        if {![regexp {names\s*=\s*\[(.*?)\]\s*\n\s*reason} $block -> list]} {
            give_up arcs "unparsed allow entry in $path: [string range $block 0 80]"
        }
        foreach {-> name} [regexp -all -inline {"([^"]+)"} $list] { lappend names $name }
    }
    return $names
}
set allowed [concat [allowed_names signoff/wpe.common.toml] scan_en]

proc needs {name direction} {
    global allowed
    regsub {\[\d+\]$} $name {} bus
    if {$name in $allowed || $bus in $allowed} { return {} }
    if {$name in {clk hclk}}  { return {{min clock tree path} {max clock tree path}} }
    if {$name eq "rst_n"}     { return setup }
    if {$direction eq "input"} { return {setup hold} }
    return {{Reg Clk to Q}}
}

foreach corner $corners {
    set arcs [liberty_arcs $corner]
    set lacking {}
    set counts {}
    set excused 0
    dict for {name direction} [liberty_ports $corner] {
        set roles [needs $name $direction]
        if {![llength $roles]} { incr excused; continue }
        set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set clock [port_clock $name]
        foreach role $roles {
            set clocks [lsort -unique [lmap arc $have { expr {[lindex $arc 0] eq $role ? [lindex $arc 1] : [continue]} }]]
            if {![llength $clocks]} {
                lappend lacking "$name $role"
            } elseif {$clock ne "" && $clocks ne $clock} {
                lappend lacking "$name $role on $clocks"
            } else {
                dict incr counts $role
            }
        }
    }
    set summary [lmap {role count} $counts { format "%s %d" $role $count }]
    verdict arcs_$corner [expr {![llength $lacking]}] [format "${top}_%s.lib: %s; %d ports without arcs as allowed%s" \
        $corner [join $summary {, }] $excused \
        [expr {[llength $lacking] ? "; lacking [llength $lacking]: [join [lrange $lacking 0 5] {, }]" : ""}]]
}

if {$failures} {
    puts "check_views: FAIL ($failures)"
    exit 1
}

# ----------------------------------------------------------------------------
# Two-instance top
# ----------------------------------------------------------------------------
# Both instances share the clocks, the resets and the scan enable, and each
# has the rest of its ports on ports of its own.
set shared {clk hclk rst_n hresetn scan_en}
set instances [list ${top}_0 ${top}_1]

set widths {}
dict for {name direction} $netlist {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        set high [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit}]
        dict set widths $bus [list $direction $high]
    } else {
        dict set widths $name [list $direction -1]
    }
}

set declarations {}
set names [dict keys [dict filter $widths key {*}$shared]]
foreach name $names {
    lassign [dict get $widths $name] direction high
    lappend declarations "  $direction $name;"
}
set connections {}
foreach inst $instances {
    set pins {}
    dict for {name entry} $widths {
        lassign $entry direction high
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        if {$name in $shared} {
            lappend pins ".$name\($name\)"
        } else {
            lappend names ${inst}_$name
            lappend declarations "  $direction $range${inst}_$name;"
            lappend pins ".$name\(${inst}_$name\)"
        }
    }
    lappend connections "  $top $inst ([join $pins {, }]);"
}
set file [open $work/${top}_pair.v w]
puts $file "module ${top}_pair ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file [join $connections "\n"]
puts $file "endmodule"
close $file

if {[catch {
    read_verilog $work/${top}_pair.v
    link_design ${top}_pair
} message]} {
    give_up top "the two-instance top does not link: $message"
}

# Side by side, unmirrored, 10 um apart inside a 5 um margin
set margin [expr {5 * $unit}]
set gap    [expr {10 * $unit}]
set die_x  [expr {2 * $margin + 2 * $width + $gap}]
set die_y  [expr {2 * $margin + $height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {double($die_x) / $unit}] [expr {double($die_y) / $unit}]] \
    -core_area [list 0 0 [expr {double($die_x) / $unit}] [expr {double($die_y) / $unit}]]
set block [ord::get_db_block]
set x $margin
foreach name $instances {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation $x $margin
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
}

set ok 1
set boxes {}
set unconnected 0
set die [$block getDieArea]
foreach name $instances {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { set ok 0 }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
lassign $boxes first second
if {[lindex $first 2] > [lindex $second 0]} { set ok 0 }
verdict top [expr {$ok && !$unconnected}] [format "${top}_pair %.2f x %.2f um, ${top}_0 and ${top}_1 R0 side by side, %d pins unconnected" \
    [expr {double($die_x) / $unit}] [expr {double($die_y) / $unit}] $unconnected]

# ----------------------------------------------------------------------------
# Constraints of the top
# ----------------------------------------------------------------------------
# The clocks reach the block's pins at once and with an ideal edge, and are
# propagated, so the model's arcs hold as written: an ideal clock would have
# the timer take the model's clock tree out again. The neighbours' registers
# are clocked at the mean arrival at the block's registers, taken as the
# middle of the model's clock tree paths, so each budget is moved by it.
create_clock -name clk  -period [dict get $periods clk]  [get_ports clk]
create_clock -name hclk -period [dict get $periods hclk] [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The text of a clock pin's group in a Liberty file
proc clock_group {path clock} {
    set text [read_text $path]
    set start [string first "pin(\"$clock\") \{" $text]
    if {$start < 0} { give_up liberty "no pin $clock in $path" }
    set end [regexp -start [expr {$start + 1}] -indices -inline {\n    (pin|bus)\(} $text]
    return [string range $text $start [expr {[llength $end] ? [lindex $end 0 0] : "end"}]]
}

# The first value of a timing group of the clock: the clock tree paths at an
# ideal rising edge, or the minimum period
proc clock_figure {path clock kind} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*(?:cell_rise|rise_constraint)\([^)]*\) \{\s*values\("([-0-9.e]+)}]
    if {![regexp $pattern [clock_group $path $clock] -> value]} {
        give_up liberty "no $kind on $clock in $path"
    }
    return $value
}

# Top ports and, for inputs, the block pins where their checks lie
proc interface_objects {patterns} {
    global instances shared
    set ports {}
    set ends {}
    foreach pattern $patterns {
        foreach inst $instances {
            set top [expr {$pattern in $shared ? $pattern : "${inst}_$pattern"}]
            lappend ports {*}[get_ports $top]
            lappend ends {*}[get_pins $inst/$pattern]
        }
    }
    return [list [lsort -unique $ports] $ends]
}

# {count worst} of the timed endpoints among ends
proc worst_slack {ends corner side} {
    set paths [find_timing_paths -to $ends -corner $corner -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached {}
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        dict set reached [get_full_name [$path pin]] 1
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list [dict size $reached] $worst]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
puts [format "check_views: clk %d ps and hclk %d ps in func, uncertainty %d ps setup and %d ps hold" \
    [dict get $periods clk] [dict get $periods hclk] 20 8]
foreach corner $corners {
    set line {}
    set over {}
    foreach clock {clk hclk} {
        set low  [clock_figure $handoff/${top}_$corner.lib $clock min_clock_tree_path]
        set high [clock_figure $handoff/${top}_$corner.lib $clock max_clock_tree_path]
        set least [clock_figure $handoff/${top}_$corner.lib $clock minimum_period]
        set latency($clock) [expr {($low + $high) / 2.0}]
        lappend line [format "%s %.1f to %.1f ps, middle %.1f ps, minimum period %.1f ps" $clock $low $high $latency($clock) $least]
        if {$least > [dict get $periods $clock]} { lappend over $clock }
    }
    verdict clock_$corner [expr {![llength $over]}] "${top}_$corner.lib: [join $line {; }]"

    foreach {title patterns clock budget} $interfaces {
        lassign [interface_objects $patterns] ports ends
        set inside $latency($clock)
        if {[get_property [lindex $ports 0] direction] eq "input"} {
            set_input_delay  -clock $clock -max [expr {$inside + $budget}] $ports
            set_input_delay  -clock $clock -min $inside $ports
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $inside}] $ports
            set_output_delay -clock $clock -min [expr {-$inside}] $ports
        }
    }

    foreach {title patterns clock budget} $interfaces {
        lassign [interface_objects $patterns] ports ends
        if {[get_property [lindex $ports 0] direction] eq "output"} { set ends $ports }
        set expected 0
        foreach object $ends {
            set name [regsub "^${top}_\\d_" [get_property $object [expr {[string match */* [get_full_name $object]] ? "lib_pin_name" : "name"}]] {}]
            if {[llength [needs $name input]]} { incr expected }
        }
        lassign [worst_slack $ends $corner max] setup_count setup
        lassign [worst_slack $ends $corner min] hold_count hold
        set ok [expr {$setup_count == $expected && $hold_count == $expected && $setup >= 0 && $hold >= 0}]
        verdict margin_$corner $ok [format "%-16s %-4s budget %4d ps  ends %3d of %3d  setup %s  hold %s" \
            $title $clock $budget $setup_count $expected \
            [expr {$setup eq "" ? "   none" : [format "%+7.1f ps" $setup]}] \
            [expr {$hold eq "" ? "   none" : [format "%+7.1f ps" $hold]}]]
    }
}

if {$failures} {
    puts "check_views: FAIL ($failures)"
    exit 1
}
puts "check_views: PASS"
