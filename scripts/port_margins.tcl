# ----------------------------------------------------------------------------
# port_margins.tcl   Worst margins of the input ports under the block's SDC
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with PLATFORM_DIR, LAYOUT_DEF,
# LAYOUT_SPEF and CORNER (SS, TT or FF) set: one corner a session. Prints
# the worst setup and hold slack of the paths from the pixel-stream inputs
# and from the AHB inputs, func mode, timed with constraints/wpe.sdc, for
# comparison with the margins that the Liberty views leave. A report: it
# judges nothing, and exits 2 when it cannot measure.
set_thread_count 4

proc give_up {message} {
    puts "port_margins: $message"
    puts "port_margins: FAIL (cannot measure)"
    exit 2
}

foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name must be set" }
}
set corner $::env(CORNER)
foreach file [list $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)] {
    if {![file readable $file]} { give_up "no file at $file" }
}

if {[catch {
    source scripts/views.tcl
    read_layout_at_corner $::env(PLATFORM_DIR) $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF) $corner
} message]} {
    give_up "cannot read the design: $message"
}

proc worst {ports kind} {
    set worst [worst_path_slack $kind -from $ports]
    if {$worst eq ""} { give_up "no $kind path from [get_full_name [lindex $ports 0]] and the rest" }
    return $worst
}

set groups [list \
    "pixel stream inputs" {px_data[*] px_region[*] px_plane[*] px_ref[*] px_valid} \
    "AHB inputs"          {hsel haddr[*] htrans[*] hwrite hwdata[*] hready hresetn}]
foreach {title names} $groups {
    set ports [get_ports $names]
    puts [format "port_margins: %s %-20s setup %+7.1f ps  hold %+7.1f ps" \
        $corner $title [worst $ports max] [worst $ports min]]
}
exit 0
