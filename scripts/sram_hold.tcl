# ----------------------------------------------------------------------------
# sram_hold.tcl   Hold buffers at the SRAM pins, traced pin by pin
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with PLATFORM_DIR, SRAM_MACRO,
# SRAMS_PER_GROUP, LAYOUT_DEF, LAYOUT_SPEF, CORNER and PINS_REPORT set.
# Exits 2 when it cannot measure.
package require json

proc give_up {message} {
    puts "sram_hold: $message"
    puts "sram_hold: FAIL (cannot measure)"
    exit 2
}

foreach name {PLATFORM_DIR SRAM_MACRO SRAMS_PER_GROUP LAYOUT_DEF LAYOUT_SPEF CORNER PINS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name must be set" }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { give_up "CORNER is $corner, not SS, TT or FF" }
foreach file [list $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)] {
    if {![file readable $file]} { give_up "no file at $file" }
}

if {[catch {
    source scripts/views.tcl
    read_layout_at_corner $::env(PLATFORM_DIR) $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF) $corner
} message]} {
    give_up "cannot read the design: $message"
}

set macros [get_cells -hierarchical -filter "ref_name == $sram_macro" *]
set groups [lsort -unique [lmap macro $macros { regexp -inline {group\\?\[\d+\\?\]} [get_full_name $macro] }]]
if {[llength $macros] != $srams_per_group * [llength $groups]} {
    give_up "[llength $macros] instances of $sram_macro, not $srams_per_group for each of [llength $groups] lane groups"
}

# ----------------------------------------------------------------------------
# Worst min path into each pin
# ----------------------------------------------------------------------------
# Each path is split into the clock at the launching register and at the
# macro, the register's clock-to-output, the route stage's hold buffers and
# the rest (wire, inverters, slew buffers).
proc worst_min_path {pin} {
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format json -digits 6
    set text [sta::redirect_string_end]
    if {[catch {json::json2dict $text} report]} { give_up "unreadable path to [get_full_name $pin]" }
    set checks [dict get $report checks]
    if {[llength $checks] != 1} { give_up "no min path ends at [get_full_name $pin]" }
    return [lindex $checks 0]
}

proc ps {seconds} { expr {1e12 * $seconds} }

proc pin_class {name} {
    regsub {\[\d+\]$} [lindex [split $name /] end] "" base
    return $base
}

set file [open $::env(PINS_REPORT) w]
puts $file [join {group macro pin class register register_x register_y pin_x pin_y distance
                  clock_register clock_gate clock_macro crpr clock_to_q hold_buffers hold_delay rest_delay
                  margin slack buffers} ,]

set macro_names [lsort [lmap macro $macros { get_full_name $macro }]]
set served [dict create]
set launching [dict create]
set tree_of [dict create]
set pins_measured 0
foreach macro $macro_names {
    regexp {group\\?\[(\d+)\\?\]} $macro -> group
    set cell [get_cells $macro]
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
    foreach pin $inputs {
        set path [worst_min_path $pin]
        set source [dict get $path source_clock_path]
        set target [dict get $path target_clock_path]
        set points [dict get $path source_path]
        if {![llength $source] || ![llength $target] || [llength $points] < 2} {
            give_up "path to [get_full_name $pin] has no clock or data points"
        }

        # The source clock ends at the register's clock pin, and the data
        # starts at its output
        set launch [lindex $source end]
        set output [lindex $points 0]
        if {[dict get $launch instance] ne [dict get $output instance]} {
            give_up "path to [get_full_name $pin] does not start at a register"
        }
        set clock_register [ps [dict get $launch arrival]]
        set clock_macro    [ps [dict get [lindex $target end] arrival]]

        # The macro's own clock gate, last before its clock pin, and the
        # tree buffers' outputs before it
        set clock_gate ""
        set tree {}
        foreach point $target {
            if {[string match */CLK [dict get $point pin]]} { set clock_gate [ps [dict get $point arrival]] }
            if {$clock_gate eq "" && [string match */Y [dict get $point pin]]} {
                lappend tree [ps [dict get $point arrival]]
            }
        }
        if {$clock_gate eq ""} { give_up "no clock gate in front of [get_full_name $cell]" }
        if {[llength $tree] < 3} { give_up "fewer than three tree buffers in front of [get_full_name $cell]" }
        dict set tree_of $macro [list $clock_macro $clock_gate {*}[lreverse [lrange $tree end-2 end]]]
        set clock_to_q [expr {[ps [dict get $output arrival]] - $clock_register}]

        set hold_delay 0.0
        set buffers {}
        set previous [dict get $output arrival]
        foreach point [lrange $points 1 end] {
            set instance [dict get $point instance]
            set arrival  [dict get $point arrival]
            if {[regexp {^hold\d+$} $instance] && [string match */Y [dict get $point pin]]} {
                set delay [expr {[ps $arrival] - [ps $previous]}]
                set hold_delay [expr {$hold_delay + $delay}]
                lappend buffers $instance:[format %.2f $delay]
                dict lappend served $instance [get_full_name $pin]
            }
            set previous $arrival
        }
        set end [lindex $points end]
        set arrival [ps [dict get $path data_arrival_time]]
        set rest [expr {$arrival - $clock_register - $clock_to_q - $hold_delay}]
        set crpr [ps [dict get $path crpr]]
        set margin [ps [dict get $path margin]]
        set slack [ps [dict get $path slack]]

        set register_x [expr {1e6 * [dict get $launch x]}]
        set register_y [expr {1e6 * [dict get $launch y]}]
        set pin_x [expr {1e6 * [dict get $end x]}]
        set pin_y [expr {1e6 * [dict get $end y]}]
        set distance [expr {abs($pin_x - $register_x) + abs($pin_y - $register_y)}]

        dict set launching [dict get $launch instance] 1
        set name [get_full_name $pin]
        set fields [list $group [lindex [split $name /] 0] [lindex [split $name /] end] [pin_class $name] \
            [dict get $launch instance]]
        foreach value [list $register_x $register_y $pin_x $pin_y $distance] { lappend fields [format %.3f $value] }
        foreach value [list $clock_register $clock_gate $clock_macro $crpr $clock_to_q] { lappend fields [format %.2f $value] }
        lappend fields [llength $buffers] [format %.2f $hold_delay] [format %.2f $rest] [format %.2f $margin] \
            [format %.2f $slack] [join $buffers " "]
        puts $file [join $fields ,]
        incr pins_measured
    }
}
close $file

# ----------------------------------------------------------------------------
# Data inputs of the launching registers
# ----------------------------------------------------------------------------
# Hold at the D pins of the registers that launch into the SRAMs, from
# registers other than these. A later clock on these registers would take
# that much from each.
set inside 0
set outside {}
foreach register [dict keys $launching] {
    set data_pin [get_pins -quiet [get_full_name [get_cells $register]]/D]
    if {$data_pin eq ""} { give_up "launching register $register has no D pin" }
    set path [worst_min_path $data_pin]
    set start [dict get [lindex [dict get $path source_path] 0] instance]
    if {[dict exists $launching $start]} {
        incr inside
        continue
    }
    lappend outside [ps [dict get $path slack]]
}
if {![llength $outside]} { give_up "no launching register is fed from elsewhere" }
set outside [lsort -real $outside]
set under {}
foreach limit {10 20 30 40} {
    lappend under "[llength [lmap slack $outside { expr {$slack < $limit ? 1 : [continue]} }]] under $limit ps"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "sram_hold: $::env(LAYOUT_DEF), wires $::env(LAYOUT_SPEF), corner $corner, mode func"
puts "sram_hold: [llength $macros] macros, $pins_measured input pins, [dict size $served] hold buffers on their paths"
puts [format "sram_hold: %d launching registers, %d D pins fed by them, %d from elsewhere with worst hold %.1f ps (%s)" \
    [dict size $launching] $inside [llength $outside] [lindex $outside 0] [join $under ", "]]
foreach macro $macro_names {
    puts [format "sram_hold: capture clock of %s: macro %.1f, gate %.1f, leaf buffer %.1f, one and two levels above %.1f, %.1f ps" \
        $macro {*}[dict get $tree_of $macro]]
}
puts "sram_hold: one line a pin in $::env(PINS_REPORT)"
exit 0
