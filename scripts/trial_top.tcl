# ----------------------------------------------------------------------------
# trial_top.tcl   Two instances routed and timed from the views
# ----------------------------------------------------------------------------
set_thread_count 4
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS_DIR)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(CHECK_DIR)/trial_top
set top      $::env(DESIGN_TOP)
set pair     ${top}_pair
set step     [expr {[info exists ::env(TRIAL_STEP)] ? $::env(TRIAL_STEP) : "layout"}]
set started  [clock seconds]
file mkdir $work
source scripts/views.tcl

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "trial_top: $name PASS $text"
    } else {
        puts "trial_top: $name FAIL $text"
        incr failures
    }
}

proc give_up {name text} {
    puts "trial_top: $name FAIL $text"
    puts "trial_top: FAIL (cannot go on)"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Port groups of the read-back: name, ports, clock and budget in ps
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

# Both instances share the resets and the scan enable, and each has the rest
# of its pins on top ports of its own. Each instance's clocks come from ports
# of their own, which one clock drives, so that the top adds no skew between
# the two that a chip's clock tree would balance.
set shared    {rst_n hresetn scan_en}
set instances [list ${top}_0 ${top}_1]

# wpe is timed at its 1.6 GHz grade, each derivative at its only grade
set sdc_names [expr {$top eq "wpe" ? {func 1g6_func shift 1g6_shift} : {func func shift shift}}]
set corners   {SS FF}

# Model of a mode and corner: a shift model where one was written, else the
# func model
proc model_file {mode corner} {
    global views top
    set shift $views/${top}_shift_$corner.lib
    if {$mode eq "shift" && [file exists $shift]} { return $shift }
    return $views/${top}_$corner.lib
}

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
# Each mode is timed in a session of its own, once with the models in the
# routed top and once flat, with each instance's netlist and SPEF. The
# constraints of both come from the files that the layout session wrote.
# Result lines: corner, interface, ports timed and worst slack for setup,
# then for hold.
proc top_objects {patterns} {
    global instances shared
    set ports {}
    foreach pattern $patterns {
        foreach inst $instances {
            set name [expr {$pattern in $shared ? $pattern : "${inst}_$pattern"}]
            lappend ports {*}[get_ports -quiet $name]
        }
    }
    return [lsort -unique $ports]
}

# {ports timed, worst slack} over the ports, each timed on its own worst path
proc interface_reading {ports corner side} {
    set option [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set reached 0
    set worst ""
    foreach port $ports {
        set paths [find_timing_paths $option $port -corner $corner -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        incr reached
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list $reached [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
}

if {$step eq "timing"} {
    set view $::env(TRIAL_VIEW)
    set mode $::env(TRIAL_MODE)
    if {$view eq "model"} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner [model_file $mode $corner]
        }
        read_kit_lefs $platform
        read_lef $views/$top.lef
        read_def $work/$pair.def
        read_spef $work/$pair.spef
        set timed $corners
    } else {
        define_corners SS
        read_kit_liberty $platform SS
        read_verilog $handoff/$top.v
        read_verilog $work/$pair.v
        link_design $pair -hier
        foreach inst $instances {
            read_spef -path $inst $handoff/${top}_SS.spef
        }
        read_spef $work/$pair.spef
        set timed SS
    }
    source $work/${pair}_$mode.sdc
    source $work/${pair}_${mode}_$view.sdc

    # Drivers that the extractions leave unannotated, and of those the ones
    # that drive a load
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        write_text $work/annotation_${view}_$mode.txt "unparsed"
        exit 1
    }
    set loaded {}
    foreach name [lrange [split [string trim $text] "\n"] 1 end] {
        set name [string trim $name]
        if {[string match */* $name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        } else {
            set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        }
        if {![llength $net] || $net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    write_text $work/annotation_${view}_$mode.txt [list $count [llength $loaded] [lrange $loaded 0 9]]

    set file [open $work/reading_${view}_$mode.txt w]
    foreach corner $timed {
        source $work/${pair}_${mode}_$corner.sdc
        foreach {title patterns clock budget} $::interfaces {
            set ports [top_objects $patterns]
            lassign [interface_reading $ports $corner max] setup_count setup
            lassign [interface_reading $ports $corner min] hold_count hold
            puts $file [list $corner $title $setup_count $setup $hold_count $hold]
        }
    }
    close $file
    exit 0
}

# ----------------------------------------------------------------------------
# Views against the manifest
# ----------------------------------------------------------------------------
# The committed views are read from VIEWS_DIR and the built ones from
# HANDOFF_DIR, each only once its hash equals the manifest's. A missing
# manifest or checker fails the check.
set committed [list $top.lef]
foreach corner $corners {
    lappend committed [file tail [model_file func $corner]]
    if {[model_file shift $corner] ne [model_file func $corner]} { lappend committed [file tail [model_file shift $corner]] }
}
foreach {mode name} $sdc_names {
    foreach corner $corners { lappend committed ${top}_${name}_$corner.sdc }
}
set committed [lsort -unique $committed]
set built [list $top.v ${top}_SS.spef]
foreach {folder names} [list $views $committed $handoff $built] {
    if {[catch { exec python3 scripts/views_manifest.py check $views $folder {*}$names 2>@1 } message]} {
        give_up manifest "[string trim $message]"
    }
    verdict manifest 1 [string trim $message]
}

# ----------------------------------------------------------------------------
# Netlist of the top
# ----------------------------------------------------------------------------
if {[catch {
    read_kit_lefs $platform
    read_lef $views/$top.lef
} message]} {
    give_up lef "$top.lef does not load: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { give_up lef "$top.lef holds no macro $top" }

set widths {}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set pins $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        set high [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit}]
        dict set widths $bus [list $direction $high]
    } else {
        dict set widths $name [list $direction -1]
    }
}

set names {}
set declarations {}
foreach name $shared {
    lappend names $name
    lappend declarations "  [lindex [dict get $widths $name] 0] $name;"
}
set connections {}
foreach inst $instances {
    set links {}
    dict for {name entry} $widths {
        lassign $entry direction high
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        if {$name in $shared} {
            lappend links ".$name\($name\)"
        } else {
            lappend names ${inst}_$name
            lappend declarations "  $direction $range${inst}_$name;"
            lappend links ".$name\(${inst}_$name\)"
        }
    }
    lappend connections "  $top $inst ([join $links {, }]);"
}
write_text $work/$pair.v "module $pair ([join $names {, }]);\n[join $declarations \n]\n[join $connections \n]\nendmodule\n"

if {[catch {
    read_verilog $work/$pair.v
    link_design $pair
} message]} {
    give_up top "$pair does not link: $message"
}
set block [ord::get_db_block]
set unit  [$block getDefUnits]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline and placement
# ----------------------------------------------------------------------------
# Side by side and unmirrored, in a margin of 4.8 um for the ports, with a
# channel of about 20 um between them for the west pins of the east
# instance. Places step by 0.24 um, a whole number of the M4, M5 and Pad
# pitches, so the pins of both instances stay on the tracks.
set width  [$master getWidth]
set height [$master getHeight]
set step   [expr {round(0.24 * $unit)}]
proc snap {value} {
    global step
    expr {int(ceil(double($value) / $step)) * $step}
}
set margin [expr {round(4.8 * $unit)}]
set x_east [snap [expr {$margin + $width + 20 * $unit}]]
set die_x  [snap [expr {$x_east + $width + $margin}]]
set die_y  [snap [expr {2 * $margin + $height}]]
set um     [expr {1.0 / $unit}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$die_x * $um}] [expr {$die_y * $um}]] \
    -core_area [list 0 0 [expr {$die_x * $um}] [expr {$die_y * $um}]]
source $platform/openRoad/make_tracks.tcl

set origins [dict create ${top}_0 [list $margin $margin] ${top}_1 [list $x_east $margin]]
dict for {name origin} $origins {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation {*}$origin
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Each west pin of the west instance and each north pin of both meets a port
# straight across the margin, in the pin's own layer and size. The shared
# pins take the west instance's place. The east instance's own west pins go
# to the nearer of the south and north edges along the channel, three M5
# tracks apart, the pin nearest that edge taking the port nearest the
# instance, so that no two wires cross.
proc port_at {name layer x0 y0 x1 y1} {
    global um
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 * $um}] [expr {($y0 + $y1) / 2.0 * $um}]] \
        -pin_size [list [expr {($x1 - $x0) * $um}] [expr {($y1 - $y0) * $um}]]
}

set channel {}
dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    foreach inst $instances {
        lassign [dict get $origins $inst] dx dy
        if {$name in $shared && $inst ne "${top}_0"} continue
        set port [expr {$name in $shared ? $name : "${inst}_$name"}]
        if {$y1 == $height} {
            port_at $port $layer [expr {$dx + $x0}] [expr {$die_y - ($y1 - $y0)}] [expr {$dx + $x1}] $die_y
        } elseif {$x0 == 0 && $inst eq "${top}_0"} {
            port_at $port $layer 0 [expr {$dy + $y0}] [expr {$x1 - $x0}] [expr {$dy + $y1}]
        } elseif {$x0 == 0} {
            lappend channel [list $port $y0]
        } else {
            give_up ports "pin $name of $top.lef is on neither the west nor the north edge"
        }
    }
}
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_width [$m5 getWidth]
set m5_offset [expr {round(0.012 * $unit)}]
set depth [expr {round(0.432 * $unit)}]
set start [expr {$x_east - 2 * $unit}]
set start [expr {$start - ($start - $m5_offset) % $m5_pitch}]
set sorted [lsort -integer -index 1 $channel]
set lower {}
set upper {}
foreach entry $sorted {
    if {[lindex $entry 1] < $height / 2} { lappend lower $entry } else { lappend upper $entry }
}
foreach {entries y0 y1} [list $lower 0 $depth [lreverse $upper] [expr {$die_y - $depth}] $die_y] {
    set x $start
    foreach entry $entries {
        port_at [lindex $entry 0] M5 [expr {$x - $m5_width / 2}] $y0 [expr {$x + $m5_width / 2}] $y1
        set x [expr {$x - 3 * $m5_pitch}]
    }
    if {$x < $margin + $width} { give_up ports "the channel holds too few ports for [llength $entries] pins" }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
verdict top [expr {![llength $unplaced]}] [format "%s %.2f x %.2f um, %s at (%.2f, %.2f) and %s at (%.2f, %.2f) R0, %d ports%s" \
    $pair [expr {$die_x * $um}] [expr {$die_y * $um}] ${top}_0 [expr {$margin * $um}] [expr {$margin * $um}] \
    ${top}_1 [expr {$x_east * $um}] [expr {$margin * $um}] [llength [$block getBTerms]] \
    [expr {[llength $unplaced] ? ", unplaced: [lrange $unplaced 0 4]" : ""}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Pad stripes 2 um wide run east to west over both instances, VDD and VSS
# alternating, 50 um apart for each net, the four of them centred on the
# blocks' height as the specification places the bumps. V9 arrays join each
# stripe to the M9 straps of its net, the instances' only supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set centre [expr {($margin + $height / 2.0) * $um}]
define_pdn_grid -name top -voltage_domains CORE -pins Pad -starts_with POWER
add_pdn_stripe -grid top -layer Pad -width 2.0 -pitch 50.0 -spacing 23.0 \
    -offset [expr {$centre - 37.5}] -number_of_straps 2 -starts_with POWER -extend_to_boundary
define_pdn_grid -name blocks -macro -cells $top -grid_over_boundary
add_pdn_connect -grid blocks -layers {M9 Pad}
if {[catch { pdngen } message]} { give_up grid "pdngen: $message" }

# Every M9 strap of each instance must carry a V9 array of its own net from
# each stripe of that net, and none of the other net.
set straps {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box yMax] - [$box yMin] == $height} {
                dict lappend straps [$mterm getName] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# The specification puts one strap of each net in every 2.7 um of the width,
# so a strap missing from the view shows as a wider gap. One missing at
# either end would not show.
set strap_pitch [expr {round(2.7 * $unit)}]
set text {}
set ok 1
foreach net {VDD VSS} {
    set edges [lsort -integer [lmap strap [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] { lindex $strap 0 }]]
    set gaps {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$right - $left != $strap_pitch} { lappend gaps [format %.2f [expr {$left * $um}]] }
    }
    if {[llength $edges] < 2 || [llength $gaps]} { set ok 0 }
    lappend text "$net [llength $edges][expr {[llength $gaps] ? " with gaps after $gaps um" : ""}]"
}
verdict straps $ok "M9 straps of $top.lef, one of each net every 2.7 um: [join $text {, }]"

set stripes {}
set arrays {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M9" && [[$via getTopLayer] getName] eq "Pad"} {
                    lappend arrays [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq "Pad"} {
                dict lappend stripes $net [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set text {}
set ok 1
foreach net {VDD VSS} {
    if {![dict exists $straps $net] || ![dict exists $stripes $net]} {
        set ok 0
        lappend text "$net: no straps or no stripes"
        continue
    }
    set rows [lsort -unique -integer -index 0 [dict get $stripes $net]]
    set joined 0
    set short 0
    set total 0
    foreach inst $instances {
        lassign [dict get $origins $inst] dx dy
        foreach strap [dict get $straps $net] {
            incr total
            lassign $strap x0 x1
            set crossings {}
            foreach entry $arrays {
                lassign $entry via_net vx0 vy0 vx1 vy1
                if {$vx0 < $dx + $x0 || $vx1 > $dx + $x1 || $vy0 < $dy || $vy1 > $dy + $height} continue
                if {$via_net ne $net} { incr short; continue }
                foreach row $rows {
                    if {$vy0 >= [lindex $row 0] && $vy1 <= [lindex $row 1]} { dict set crossings $row 1 }
                }
            }
            if {[dict size $crossings] == [llength $rows]} { incr joined }
        }
    }
    if {$joined != $total || $short} { set ok 0 }
    set heights [lmap row $rows { format %.2f [expr {(([lindex $row 0] + [lindex $row 1]) / 2.0 - $margin) * $um}] }]
    lappend text "$net stripes at [join $heights { and }] um, $joined of $total straps joined from each, $short arrays of the other net"
}
verdict grid $ok "[llength $arrays] V9 arrays; [join $text {; }]"

# The layout tool's own check, from the grid's Pad pins alone. It names
# each instance whose supply pin no shape of the grid reaches.
foreach net {VDD VSS} {
    set status [catch { check_power_grid -net $net -error_file $work/power_grid_$net.rpt } message]
    set supply_pins [lmap iterm [[$block findNet $net] getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    verdict power_grid_$net [expr {!$status && [llength $supply_pins] == [llength $instances]}] \
        [expr {$status ? "$net: $message, see $work/power_grid_$net.rpt" : "$net: every shape joined to the Pad stripes, [join $supply_pins { and }] reached"}]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch { global_route -verbose } message]} { give_up route "global route: $message" }
file delete $work/route_drc.rpt
if {[catch { detailed_route -output_drc $work/route_drc.rpt -verbose 1 } message]} {
    give_up route "detailed route: $message"
}
write_def $work/$pair.def

if {![file exists $work/route_drc.rpt]} { give_up route "the router wrote no violation report" }
set violations [regexp -all -line {^\s*violation type} [read_text $work/route_drc.rpt]]
set signals [llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getSigType }] {[PG]*}]]
verdict route [expr {$violations == 0}] "$signals signal nets routed on M2 to M7, $violations violations"

# ----------------------------------------------------------------------------
# Pins reached
# ----------------------------------------------------------------------------
proc via_layers {name} {
    global tech block
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {$via eq "NULL"} { return {} }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# A centre line widened by half its layer's width
proc widened {layer x0 y0 x1 y1} {
    global tech
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
}

proc def_wires {path} {
    set text [read_text $path]
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} { give_up pins "no NETS section in $path" }
    set wires {}
    foreach statement [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
        set shapes {}
        foreach piece [regexp -all -inline {(?:ROUTED|NEW)\s+[^\n]*} $statement] {
            set tokens [regexp -all -inline {\(|\)|[^\s()]+} $piece]
            set layer [lindex $tokens 1]
            set last {}
            set draw 1
            for {set i 2} {$i < [llength $tokens]} {incr i} {
                set token [lindex $tokens $i]
                if {$token eq "("} {
                    set values {}
                    while {[lindex $tokens [incr i]] ne ")"} { lappend values [lindex $tokens $i] }
                    lassign $values x y
                    if {$x eq "*"} { set x [lindex $last 0] }
                    if {$y eq "*"} { set y [lindex $last 1] }
                    set from [expr {[llength $last] && $draw ? $last : [list $x $y]}]
                    lappend shapes [list [list $layer {*}[widened $layer {*}$from $x $y]]]
                    set last [list $x $y]
                    set draw 1
                } elseif {$token eq "RECT"} {
                    lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x0 y0 x1 y1
                    lassign $last x y
                    lappend shapes [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
                    incr i 6
                } elseif {$token in {MASK STYLE TAPERRULE}} {
                    incr i
                } elseif {$token eq "VIRTUAL"} {
                    set draw 0
                } elseif {$token ne "TAPER"} {
                    lassign $last x y
                    set layers [via_layers $token]
                    if {![llength $layers]} { give_up pins "unknown via $token in $path" }
                    lappend shapes [lmap via_layer $layers { list $via_layer {*}[widened $via_layer $x $y $x $y] }]
                }
            }
        }
        dict set wires $net $shapes
    }
    return $wires
}

# Every pin of a net, the instances' and the top's, must be joined to all
# the others by the net's own wires and vias. Each shape is a list of pieces
# {layer x0 y0 x1 y1}, and two shapes meet where pieces on one layer overlap.
proc meet {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}

proc root {parents node} {
    while {[lindex $parents $node] != $node} { set node [lindex $parents $node] }
    return $node
}

set wires [def_wires $work/$pair.def]
set joined 0
set pin_count 0
set apart {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pin_shapes {}
    set pin_names {}
    foreach iterm [$net getITerms] {
        lassign [dict get $origins [[$iterm getInst] getName]] dx dy
        set pieces {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pieces [list [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
                                    [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]]
            }
        }
        lappend pin_shapes $pieces
        lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        set pieces {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pin_shapes $pieces
        lappend pin_names [$bterm getName]
    }
    incr pin_count [llength $pin_shapes]
    set nodes [concat $pin_shapes [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}]]
    set parents {}
    for {set i 0} {$i < [llength $nodes]} {incr i} { lappend parents $i }
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
            if {[meet [lindex $nodes $i] [lindex $nodes $j]]} {
                lset parents [root $parents $i] [root $parents $j]
            }
        }
    }
    set first [root $parents 0]
    set lost {}
    for {set i 1} {$i < [llength $pin_shapes]} {incr i} {
        if {[root $parents $i] != $first} { lappend lost [lindex $pin_names $i] }
    }
    if {[llength $lost]} { lappend apart "$name ([join $lost {, }])" } else { incr joined }
}
verdict pins [expr {$joined > 0 && ![llength $apart]}] \
    "$pin_count pins on $joined nets, each net's pins joined by its own wires[expr {[llength $apart] ? "; apart on [llength $apart] nets: [lrange $apart 0 4]" : ""}]"

# No wire or via of the top may overlap an instance's obstruction on the
# same layer. This router reaches a pin even where an obstruction covers it,
# which another router would refuse, so the shapes themselves are judged.
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crossings {}
set inside 0
dict for {name shapes} $wires {
    foreach shape $shapes {
        foreach piece $shape {
            lassign $piece layer x0 y0 x1 y1
            if {![dict exists $obstructions $layer]} continue
            foreach inst $instances {
                lassign [dict get $origins $inst] dx dy
                lassign [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]] rx0 ry0 rx1 ry1
                if {$rx1 <= 0 || $rx0 >= $width || $ry1 <= 0 || $ry0 >= $height} continue
                incr inside
                foreach box [dict get $obstructions $layer] {
                    lassign $box bx0 by0 bx1 by1
                    if {$rx0 < $bx1 && $bx0 < $rx1 && $ry0 < $by1 && $by0 < $ry1} {
                        lappend crossings "$name on $layer in $inst"
                        break
                    }
                }
            }
        }
    }
}
verdict obstructions [expr {$inside > 0 && ![llength $crossings]}] \
    "$inside wire and via pieces of the top inside the instances, [llength $crossings] of them on an obstruction[expr {[llength $crossings] ? ": [lrange $crossings 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Wires of the top
# ----------------------------------------------------------------------------
# The layout tool extracts only the top's own wires. The instances' wires
# come from the models, or from the sign-off's extraction in the flat timing.
define_process_corner -ext_model_index 0 X
if {[catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]} {
    give_up extraction "the top's wires do not extract: $message"
}
write_spef $work/$pair.spef

# ----------------------------------------------------------------------------
# Constraints of the top
# ----------------------------------------------------------------------------
# The clocks, their uncertainty and scan_en's value come from the block's
# SDC of the mode. The clocks reach the instances' pins through the top's
# wires and are propagated, so the models' clock tree paths count. Each port
# budget is counted from the middle of the model's clock tree paths at the
# corner, as the read-back does, and both readings use the same figures.
proc clock_group {path clock} {
    set text [read_text $path]
    set start [string first "pin(\"$clock\") \{" $text]
    if {$start < 0} { give_up liberty "no pin $clock in $path" }
    set end [regexp -start [expr {$start + 1}] -indices -inline {\n    (pin|bus)\(} $text]
    return [string range $text $start [expr {[llength $end] ? [lindex $end 0 0] : "end"}]]
}

proc clock_figure {path clock kind} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*(?:cell_rise|rise_constraint)\([^)]*\) \{\s*values\("([-0-9.e]+)}]
    if {![regexp $pattern [clock_group $path $clock] -> value]} {
        give_up liberty "no $kind on $clock in $path"
    }
    return $value
}

# Clocks, uncertainties, case analysis and derates are the same in every
# corner's file of a mode, so the SS file gives them.
foreach {mode name} $sdc_names {
    set name ${name}_SS
    set sdc [read_text $views/${top}_$name.sdc]
    set lines {}
    foreach clock {clk hclk} {
        if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $sdc -> period]} {
            give_up sdc "no clock $clock in ${top}_$name.sdc"
        }
        lappend lines "create_clock -name $clock -period $period \[get_ports {[lmap inst $instances { format %s_%s $inst $clock }]}\]"
        foreach side {setup hold} {
            if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) $clock\n" $sdc -> uncertainty]} {
                give_up sdc "no $side uncertainty on $clock in ${top}_$name.sdc"
            }
            lappend lines "set_clock_uncertainty -$side $uncertainty \[get_clocks $clock\]"
        }
        dict set periods $mode $clock $period
    }
    if {![regexp {set_case_analysis ([01]) \[get_ports \{?scan_en\}?\]} $sdc -> value]} {
        give_up sdc "no case analysis of scan_en in ${top}_$name.sdc"
    }
    dict set scan_values $mode $value

    # The models hold the block's derates in their arcs. The flat reading
    # takes the block's own, and the model reading derates the top's wires
    # alike.
    set derates [regexp -all -inline -line {^set_timing_derate .*$} $sdc]
    if {![llength $derates]} { give_up sdc "no derates in ${top}_$name.sdc" }
    write_text $work/${pair}_${mode}_flat.sdc "[join $derates \n]\n"
    set wires {}
    foreach {-> side factor} [regexp -all -inline -line {^set_timing_derate -(early|late) ([0-9.]+)$} $sdc] {
        lappend wires "set_timing_derate -net_delay -$side $factor"
    }
    if {[llength $wires] != 2} { give_up sdc "no early and late derate of the whole block in ${top}_$name.sdc" }
    write_text $work/${pair}_${mode}_model.sdc "[join $wires \n]\n"
    lappend lines "set_propagated_clock \[all_clocks\]" \
        "set_case_analysis $value \[get_ports scan_en\]" \
        "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]" \
        "set_load 4 \[all_outputs\]"
    write_text $work/${pair}_$mode.sdc "[join $lines \n]\n"

    foreach corner $corners {
        set model [model_file $mode $corner]
        set lines {}
        foreach clock {clk hclk} {
            set latency($clock) [expr {([clock_figure $model $clock min_clock_tree_path] + [clock_figure $model $clock max_clock_tree_path]) / 2.0}]
        }
        foreach {title patterns clock budget} $interfaces {
            set ports [lmap port [top_objects $patterns] { get_full_name $port }]
            set inside $latency($clock)
            if {[get_property [get_ports [lindex $ports 0]] direction] eq "input"} {
                lappend lines [format "set_input_delay -clock %s -max %.1f \[get_ports {%s}\]" $clock [expr {$inside + $budget}] $ports]
                lappend lines [format "set_input_delay -clock %s -min %.1f \[get_ports {%s}\]" $clock $inside $ports]
            } else {
                lappend lines [format "set_output_delay -clock %s -max %.1f \[get_ports {%s}\]" $clock [expr {$budget - $inside}] $ports]
                lappend lines [format "set_output_delay -clock %s -min %.1f \[get_ports {%s}\]" $clock [expr {-$inside}] $ports]
            }
        }
        write_text $work/${pair}_${mode}_$corner.sdc "[join $lines \n]\n"
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# With the models at SS and FF, and flat at SS, in each mode
set readings {}
foreach {view mode} {model func model shift flat func flat shift} {
    file delete $work/reading_${view}_$mode.txt
    set ::env(TRIAL_STEP) timing
    set ::env(TRIAL_VIEW) $view
    set ::env(TRIAL_MODE) $mode
    set start [clock seconds]
    set status [catch { exec [info nameofexecutable] -threads 4 -no_splash -exit [info script] > $work/timing_${view}_$mode.log 2>@1 } message]
    unset ::env(TRIAL_STEP)
    if {$status || ![file exists $work/reading_${view}_$mode.txt]} {
        give_up timing_${view}_$mode "the session ended early, see $work/timing_${view}_$mode.log: [string trim $message]"
    }
    foreach line [split [string trim [read_text $work/reading_${view}_$mode.txt]] "\n"] {
        lassign $line corner title setup_count setup hold_count hold
        dict set readings $view $mode $corner $title [list $setup_count $setup $hold_count $hold]
    }
    puts "trial_top: timing_${view}_$mode read in [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Readings compared
# ----------------------------------------------------------------------------
# Every interface must be timed with the models at both corners in both
# modes, and flat at SS on the same ports, with every loaded net of the
# flat reading annotated and no slack below zero. The difference of each
# flat worst slack from the model's is reported beside it, not judged: the
# model validation holds the tolerance.
proc shown {value} {
    if {$value eq "none"} { return "   none" }
    return [format %+7.1f $value]
}

proc less {flat model} {
    if {$flat eq "none" || $model eq "none"} { return "    n/a" }
    return [format %+6.1f [expr {$flat - $model}]]
}

foreach {view mode} {model func model shift flat func flat shift} {
    lassign [read_text $work/annotation_${view}_$mode.txt] count loaded names
    set source [expr {$view eq "flat" ? "the SPEFs of both instances and the top's wires" : "the top's wires"}]
    verdict annotation_${view}_$mode [expr {$loaded == 0}] \
        "$view $mode: $source annotate every loaded net, $count drivers without a load left out[expr {$loaded ? "; missing $loaded: $names" : ""}]"
}

foreach mode {func shift} {
    puts [format "trial_top: %s at clk %g ps and hclk %g ps, scan_en %s, models %s" $mode \
        [dict get $periods $mode clk] [dict get $periods $mode hclk] [dict get $scan_values $mode] \
        [join [lmap corner $corners { file tail [model_file $mode $corner] }] {, }]]
    foreach corner $corners {
        foreach {title patterns clock budget} $interfaces {
            lassign [dict get $readings model $mode $corner $title] setup_count setup hold_count hold
            set ok [expr {$setup_count > 0 && $hold_count > 0 && $setup ne "none" && $hold ne "none" && $setup >= 0 && $hold >= 0}]
            verdict model_${mode}_$corner $ok [format "%-16s %-4s ports %3d  setup %s  hold %s" \
                $title $clock $setup_count [shown $setup] [shown $hold]]
        }
    }
    foreach {title patterns clock budget} $interfaces {
        lassign [dict get $readings model $mode SS $title] model_setup_count model_setup model_hold_count model_hold
        lassign [dict get $readings flat $mode SS $title] flat_setup_count flat_setup flat_hold_count flat_hold
        set ok [expr {$flat_setup_count == $model_setup_count && $flat_hold_count == $model_hold_count &&
                      $flat_setup ne "none" && $flat_hold ne "none" && $flat_setup >= 0 && $flat_hold >= 0}]
        verdict flat_${mode}_SS $ok [format "%-16s %-4s ports %3d of %3d  setup %s against %s (%s)  hold %s against %s (%s)" \
            $title $clock $flat_setup_count $model_setup_count \
            [shown $flat_setup] [shown $model_setup] [less $flat_setup $model_setup] \
            [shown $flat_hold] [shown $model_hold] [less $flat_hold $model_hold]]
    }
}

set seconds [expr {[clock seconds] - $started}]
if {$failures} {
    puts "trial_top: FAIL ($failures) in $seconds s"
    exit 1
}
puts "trial_top: PASS in $seconds s"
