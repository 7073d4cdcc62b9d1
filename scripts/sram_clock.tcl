# ----------------------------------------------------------------------------
# sram_clock.tcl   Clock insertion and pin slack of the SRAM macros
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with PLATFORM_DIR, SRAM_MACRO,
# SRAMS_PER_GROUP, LAYOUT_DEF, LAYOUT_SPEF and CORNER (SS, TT or FF) set: one corner a
# session. For each macro it prints the arrival of the rising clock at its
# clk pin (the insertion delay from the clk port, propagated, func mode), the
# worst hold and setup slack over its input pins, and the worst hold and
# setup slack from its clock pin through its outputs into the group's read
# register read_word, then two summary lines. It judges nothing; it exits 2
# when it cannot measure.
set_thread_count 4

proc give_up {message} {
    puts "sram_clock: $message"
    puts "sram_clock: FAIL (cannot measure)"
    exit 2
}

foreach name {PLATFORM_DIR SRAM_MACRO SRAMS_PER_GROUP LAYOUT_DEF LAYOUT_SPEF CORNER} {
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

# Six 256x64 or three 256x128 macros for each lane group that the layout
# holds
set macros [get_cells -hierarchical -filter "ref_name == $sram_macro" *]
set groups [lsort -unique [lmap macro $macros { regexp -inline {group\\?\[\d+\\?\]} [get_full_name $macro] }]]
if {[llength $macros] != $srams_per_group * [llength $groups]} {
    give_up "[llength $macros] instances of $sram_macro, not $srams_per_group for each of [llength $groups] lane groups"
}

# Worst slack of one kind over the paths that end at pins
proc worst_slack {pins kind} {
    set worst [worst_path_slack $kind -to $pins]
    if {$worst eq ""} { give_up "no $kind path ends at [get_full_name [lindex $pins 0]] and its pins" }
    return $worst
}

# Read registers of each lane group, by the group's number in the path
proc group_number {cell} {
    if {![regexp {group\\?\[(\d+)\\?\]} [get_full_name $cell] -> number]} { return "" }
    return $number
}
set read_registers {}
foreach cell [get_cells -hierarchical *read_word*] {
    if {![string match *DF* [get_property $cell ref_name]]} continue
    set group [group_number $cell]
    if {$group ne ""} { dict lappend read_registers $group $cell }
}
set macro_groups [lsort -unique [lmap macro $macros { group_number $macro }]]
if {[lsort [dict keys $read_registers]] ne $macro_groups} {
    give_up "read_word registers found in groups [dict keys $read_registers], not in each of $macro_groups"
}

# Worst slack of one kind from a macro's clock pin through its outputs into
# its group's read register. A wide macro's next read falls on the edge that
# takes the high half, so the hold check of this path is that relation.
proc read_slack {cell kind} {
    global read_registers
    set group [group_number $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set worst [worst_path_slack $kind -through $outputs -to [dict get $read_registers $group]]
    if {$worst eq ""} { give_up "no $kind path from [get_full_name $cell] into its group's read_word" }
    return $worst
}

puts "sram_clock: $::env(LAYOUT_DEF), wires $::env(LAYOUT_SPEF), corner $corner, mode func"
puts [format "sram_clock: %-52s %12s %12s %12s %12s %12s" macro "insertion ps" "hold ps" "setup ps" \
    "read hold" "read setup"]
set insertions {}
set holds {}
set setups {}
set read_holds {}
set read_setups {}
set names {}
foreach cell $macros { lappend names [get_full_name $cell] }
foreach macro [lsort $names] {
    set cell [get_cells $macro]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    sta::redirect_string_begin
    report_arrival -digits 4 $clock_pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        give_up "no rising arrival of clk at $macro: [string trim $text]"
    }
    set insertion [expr {($early + $late) / 2.0}]
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
    set hold  [worst_slack $inputs min]
    set setup [worst_slack $inputs max]
    set read_hold  [read_slack $cell min]
    set read_setup [read_slack $cell max]
    lappend insertions $insertion
    lappend holds $hold
    lappend setups $setup
    lappend read_holds $read_hold
    lappend read_setups $read_setup
    puts [format "sram_clock: %-52s %12.1f %12.1f %12.1f %12.1f %12.1f" $macro $insertion $hold $setup \
        $read_hold $read_setup]
}
set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
puts [format "sram_clock: %s insertion min %.1f mean %.1f max %.1f ps, worst hold %.1f ps, worst setup %.1f ps at the %d SRAMs' pins" \
    $corner [tcl::mathfunc::min {*}$insertions] $mean [tcl::mathfunc::max {*}$insertions] \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::min {*}$setups] [llength $macros]]
set read_count [llength [concat {*}[dict values $read_registers]]]
puts [format "sram_clock: %s worst hold %.1f ps, worst setup %.1f ps from the SRAMs' clock pins into the %d read_word registers" \
    $corner [tcl::mathfunc::min {*}$read_holds] [tcl::mathfunc::min {*}$read_setups] $read_count]
exit 0
