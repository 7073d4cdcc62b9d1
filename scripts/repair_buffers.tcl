# ----------------------------------------------------------------------------
# repair_buffers.tcl   Repair buffers of a layout by what they serve
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with PLATFORM_DIR, LAYOUT_DEF and
# SYNTH_NETLIST set, and REPORT for one line a buffer. Exits 1 when a cell
# cannot be classed or the inputs cannot be read.
proc give_up {message} {
    puts "repair_buffers: $message"
    puts "repair_buffers: FAIL (cannot classify)"
    exit 1
}

foreach name {PLATFORM_DIR LAYOUT_DEF SYNTH_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name must be set" }
}
foreach file [list $::env(LAYOUT_DEF) $::env(SYNTH_NETLIST)] {
    if {![file readable $file]} { give_up "no file at $file" }
}

if {[catch {
    source scripts/views.tcl
    read_kit_lefs $::env(PLATFORM_DIR)
    read_def $::env(LAYOUT_DEF)
} message]} {
    give_up "cannot read $::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$::env(LAYOUT_DEF) holds no design" }

# ----------------------------------------------------------------------------
# Synthesized cells
# ----------------------------------------------------------------------------
# A cell of the layout that the netlist lacks was inserted by the flow.
# Names are compared without the escapes that Verilog and DEF each add.
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $line -> name]} {
        dict set synthesized [string map {\\ ""} $name] 1
    }
}
close $netlist
if {[dict size $synthesized] == 0} { give_up "no cell instance in $::env(SYNTH_NETLIST)" }

# ----------------------------------------------------------------------------
# Kinds of inserted cells
# ----------------------------------------------------------------------------
# Name patterns of the cells that each step inserts. Tie cells that the
# repair copies take their load's name, so they go by their master.
set families {
    {^hold\d+$}                                  hold
    {^(rebuffer|split|clone)\d+$}                setup
    {^remap\d+$}                                 rebuilt
    {^input\d+$}                                 port
    {^output\d+$}                                port
    {^(load_slew|max_cap|max_length|wire|fanout)\d+$} design
    {^(clkbuf|clkload|delaybuf)}                 clock
    {^scan_en_l\d+_\d+_buffer$}                  scan_en
    {^spare_g}                                   spare
}
set repair_kinds {hold setup port design}

proc inserted_kind {name} {
    global families
    foreach {pattern kind} $families {
        if {[regexp $pattern $name]} { return $kind }
    }
    return ""
}

proc is_buffer_master {master} {
    regexp {^(BUF|INV|HB|CKBUF|CKINV)} [$master getName]
}

set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
              ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Every cell: synthesized, inserted by a known step, or physical
set kind_of [dict create]
set unknown {}
set synthesized_placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $synthesized $name]} {
        incr synthesized_placed
        continue
    }
    set kind [inserted_kind $name]
    if {$kind eq "" && [string match TIE* [$master getName]]} { set kind tie }
    if {$kind eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    dict set kind_of $inst $kind
}
if {[llength $unknown]} {
    give_up "[llength $unknown] inserted cells of no known step, such as [lrange $unknown 0 4]"
}

# ----------------------------------------------------------------------------
# Pin kinds
# ----------------------------------------------------------------------------
# A repair cell's tree passes through the other repair buffers; the rest of
# the logic is crossed as logic.
proc is_repair_buffer {inst} {
    global kind_of repair_kinds
    expr {[dict exists $kind_of $inst] && [dict get $kind_of $inst] in $repair_kinds
          && [is_buffer_master [$inst getMaster]]}
}

proc is_register {master} {
    expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# What a load pin ends in, or "" for a pin of logic to cross
proc load_kind {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "SRAM pins" }
    if {[string match ICG* [$master getName]]} { return "clock gate enables" }
    if {[is_register $master]} {
        switch -- $pin {
            SI      { return "scan inputs SI" }
            SE      { return "scan enables SE" }
            CLK     { return "clock pins" }
            default { return "D" }
        }
    }
    if {[string match TIE* [$master getName]]} { return "tie cells" }
    return ""
}

# What drives a net: a port, a register, an SRAM, a tie, or logic to cross
proc driver_kind {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return "SRAM" }
    if {[string match TIE* [$master getName]]} { return "tie" }
    if {[string match ICG* [$master getName]]} { return "clock" }
    if {[is_register $master]} { return "register" }
    return ""
}

proc port_group {name} {
    regsub {\[\d+\]$} $name "" base
    switch -glob -- $base {
        px_*    { return stream }
        rec_*   { return record }
        h*      { return AHB }
        scan_*  { return scan }
        default { return $base }
    }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Sets of end kinds forward and source kinds backward, one per net, kept
# once found. Each kind is one word of a sorted list. Forward, a net's
# loads end in a pin kind or lead on through all of the cell's outputs;
# backward, its drivers start at a source kind or lead back through all of
# the cell's inputs.
set traced [dict create forward {} backward {}]

proc trace {direction net} {
    global traced
    if {$net eq "NULL"} { return {} }
    if {[dict exists $traced $direction $net]} { return [dict get $traced $direction $net] }
    dict set traced $direction $net {}
    set forward [expr {$direction eq "forward"}]
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {$forward && [$bterm getIoType] eq "OUTPUT"} { lappend kinds "output:[port_group [$bterm getName]]" }
        if {!$forward && [$bterm getIoType] eq "INPUT"} { lappend kinds "port" }
    }
    foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set kind [expr {$forward ? [load_kind $iterm] : [driver_kind $iterm]}]
        if {$kind ne ""} {
            lappend kinds $kind
            continue
        }
        foreach next [[$iterm getInst] getITerms] {
            if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                lappend kinds {*}[trace $direction [$next getNet]]
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set traced $direction $net $kinds
    return $kinds
}

# The net on a repair buffer's output or on its input
proc pin_net {inst side} {
    foreach iterm [$inst getITerms] {
        if {$side eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The class of what a repair cell serves: the first end kind, in this
# order, that its tree reaches through buffers and logic. A D pin is further
# classed by what feeds the cell, registers, SRAM outputs or input ports.
set precedence {
    output:stream output:record output:AHB output:scan
    "SRAM pins" "scan inputs SI" "scan enables SE" "clock gate enables" D "tie cells" "clock pins"
}

# A buffer whose tree ends in no pin at all is classed as idle. The scan
# reorder leaves the synthesized buffer at a scan output idle when it
# restitches the port behind it, with any repair buffer in front of it.
proc served_class {inst} {
    global precedence
    set ends [trace forward [pin_net $inst output]]
    set sources [trace backward [pin_net $inst input]]
    if {"tie" in $sources} { return "tie cells" }
    if {![llength $ends]} { return "idle, no load" }
    foreach kind $precedence {
        if {$kind ni $ends} continue
        if {$kind eq "D"} {
            if {![llength $sources]} { return "" }
            if {"port" in $sources} { return "D pins from input ports" }
            if {"SRAM" in $sources} { return "D pins from SRAM outputs" }
            if {"clock" in $sources} { return "D pins from clock gates" }
            return "D pins from registers"
        }
        if {[string match output:* $kind]} {
            return "output ports, [string range $kind 7 end]"
        }
        if {$kind eq "SRAM pins" && "port" in $sources} { return "SRAM pins from input ports" }
        return $kind
    }
    return ""
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set dbu     [$block getDefUnits]
set table   [dict create]
set totals  [dict create]
set areas   [dict create hold 0.0 setup 0.0 port 0.0 design 0.0]
set others  [dict create]
set failed  {}
set details {}
foreach inst [dict keys $kind_of] {
    set kind [dict get $kind_of $inst]
    if {$kind ni $repair_kinds || ![is_buffer_master [$inst getMaster]]} {
        if {$kind in $repair_kinds} { set kind "$kind gates" }
        dict incr others $kind
        continue
    }
    set class [served_class $inst]
    if {$class eq ""} {
        lappend failed "[$inst getName] ([$inst getMaster] ends [trace forward [pin_net $inst output]])"
        continue
    }
    dict incr table "$class|$kind"
    dict incr totals $kind
    set master [$inst getMaster]
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend details [format "%-14s %-8s %-24s %s" [$inst getName] $kind [[$inst getMaster] getName] $class]
}
if {[llength $failed]} {
    give_up "[llength $failed] repair buffers serve no pin that can be classed, such as [lrange $failed 0 3]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set classes {
    "D pins from registers" "D pins from SRAM outputs" "D pins from input ports" "D pins from clock gates"
    "scan inputs SI" "scan enables SE" "SRAM pins" "SRAM pins from input ports" "clock gate enables"
    "output ports, stream" "output ports, record" "output ports, AHB" "output ports, scan"
    "tie cells" "clock pins" "idle, no load"
}
set columns {hold setup port design}
set headings {hold setup ports slew/load}

puts "repair_buffers: $::env(LAYOUT_DEF)"
puts [format "repair_buffers: %-28s %7s %7s %7s %9s %7s" class {*}$headings total]
set grand 0
foreach class $classes {
    set row {}
    set sum 0
    foreach column $columns {
        set count 0
        if {[dict exists $table "$class|$column"]} { set count [dict get $table "$class|$column"] }
        lappend row $count
        incr sum $count
    }
    if {$sum == 0} continue
    puts [format "repair_buffers: %-28s %7d %7d %7d %9d %7d" $class {*}$row $sum]
    incr grand $sum
}
set row [lmap column $columns { expr {[dict exists $totals $column] ? [dict get $totals $column] : 0} }]
puts [format "repair_buffers: %-28s %7d %7d %7d %9d %7d" total {*}$row $grand]
set row [lmap column $columns { dict get $areas $column }]
puts [format "repair_buffers: %-28s %7.1f %7.1f %7.1f %9.1f %7.1f" "area um2" {*}$row [tcl::mathop::+ {*}$row]]

set placed [expr {$synthesized_placed + [dict size $kind_of]}]
set removed [expr {[dict size $synthesized] - $synthesized_placed}]
set labels {
    clock            "clock tree buffers"
    scan_en          "scan_en tree buffers"
    spare            "spare cells"
    rebuilt          "logic rebuilt by setup repair"
    "setup gates"    "gates cloned by setup repair"
    "hold gates"     "gates of hold repair"
    "design gates"   "gates of slew and load repair"
    "port gates"     "gates at ports"
    tie              "tie cells copied by repair"
}
foreach {kind label} $labels {
    if {![dict exists $others $kind]} continue
    puts [format "repair_buffers: not counted above: %-30s %6d" $label [dict get $others $kind]]
    dict unset others $kind
}
if {[dict size $others]} { give_up "inserted cells of no class: $others" }
puts [format "repair_buffers: synthesized cells placed %d, removed by the flow %d; placed cells %d, repair buffers %.1f%%" \
    $synthesized_placed $removed $placed [expr {100.0 * $grand / $placed}]]

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set file [open $::env(REPORT) w]
    puts $file [join [lsort $details] "\n"]
    close $file
}
puts "repair_buffers: PASS  $grand repair buffers classified"
exit 0
