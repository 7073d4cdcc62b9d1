# ----------------------------------------------------------------------------
# port_skew.tcl   Clock arrival at the port registers against the mean
# ----------------------------------------------------------------------------
# Run in openroad from the project's root with LAYOUT_DEF and PLATFORM_DIR
# set, and LAYOUT_SPEF for extracted wires. Exits 1 when a port register is
# too far from its clock's mean arrival and 2 when it cannot measure.
set_thread_count 4

proc give_up {message} {
    puts "port_skew: $message"
    puts "port_skew: FAIL (cannot measure)"
    exit 2
}

foreach name {LAYOUT_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { give_up "$name must be set" }
}
set platform $::env(PLATFORM_DIR)
set def      $::env(LAYOUT_DEF)
set spef     ""
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} { set spef $::env(LAYOUT_SPEF) }
foreach file [concat $def $spef] {
    if {![file readable $file]} { give_up "no file at $file" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The kit's Liberty warns of timing groups on output pins, and its FF view
# lacks a few arcs of the SS view. The SRAM's one view serves both corners.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

if {[catch {
    source scripts/views.tcl
    read_kit_lefs $platform
    read_def $def
    read_kit_liberty $platform {SS FF}
} message]} {
    give_up "cannot read the design: $message"
}

# Without a SPEF the wires are estimated as the layout flow estimates them,
# with the clock on M5.
if {$spef ne ""} {
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {[catch { source constraints/wpe.sdc } message]} { give_up "constraints/wpe.sdc: $message" }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A port register captures an input of the streams, the AHB or a scan chain,
# or drives one of their outputs. hreadyout and hresp are constant, so they
# have none.
set inputs  [get_ports {px_data[*] px_region[*] px_plane[*] px_ref[*] px_valid rec_ready
                        hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*]}]
set outputs [get_ports {px_ready rec_valid rec_data[*] hreadyout hrdata[*] hresp scan_out[*]}]

set port_cells {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each register's latency is the arrival of its active clock edge, midway
# between early and late. Macros and clock gates are no sinks of the tree.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}

# {register clock pin {instance latency}} of one clock at one corner
proc latencies {clock_name corner} {
    global macros
    set clock [get_clocks $clock_name]
    set found {}
    foreach {edge mark edge_time} [list rise ^ 0.0 fall v [expr {[get_property $clock period] / 2.0}]] {
        set side [string index $edge 0]
        set pattern "\\($clock_name \\$mark\\) (?:r \\S+ )?$side (-?\[0-9.\]+):(-?\[0-9.\]+)"
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set inst_name [get_full_name [$pin instance]]
            if {[dict exists $macros [string map {\\ {}} $inst_name]]} continue
            sta::redirect_string_begin
            report_arrival -scene $corner -digits 4 $pin
            set text [sta::redirect_string_end]
            if {![regexp $pattern $text -> early late]} {
                give_up "no $edge arrival of $clock_name at [get_full_name $pin]: [string trim $text]"
            }
            dict set found [get_full_name $pin] [list $inst_name [expr {($early + $late) / 2.0 - $edge_time}]]
        }
    }
    return $found
}

set figures {}
foreach clock_name {clk hclk} {
    foreach corner {SS FF} {
        if {[catch { latencies $clock_name $corner } found]} { give_up $found }
        set all {}
        set ports {}
        dict for {pin entry} $found {
            lassign $entry inst_name time
            dict set all $pin $time
            if {[dict exists $port_cells $inst_name]} { dict set ports $pin $time }
        }
        if {![dict size $all] || ![dict size $ports]} {
            give_up "$clock_name at $corner: [dict size $all] registers, [dict size $ports] port registers"
        }
        dict set figures $clock_name $corner \
            [dict create period [get_property [get_clocks $clock_name] period] all $all ports $ports]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# A port register must lie within 5% of the period or 30 ps of the mean
# arrival of its clock, whichever is wider.
set least_window 30.0
set window_share 0.05

puts "port_skew: $def, wires $parasitics, mode func"
puts "port_skew: insertion is the mean latency of the clock's registers, skew its spread"
puts [format "port_skew: %-5s %-3s %7s %9s %9s %9s %9s | %5s %10s %8s %5s  %s" \
    clock corner regs "insert ps" "min ps" "max ps" "skew ps" ports "worst ps" "limit" over "worst register"]
set faults 0
set summary {}
dict for {clock_name corners} $figures {
    dict for {corner figure} $corners {
        set times [dict values [dict get $figure all]]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set limit [expr {max($least_window, $window_share * [dict get $figure period])}]

        set worst 0.0
        set worst_pin ""
        set over 0
        dict for {pin time} [dict get $figure ports] {
            set off [expr {abs($time - $mean)}]
            if {$off > $limit} { incr over }
            if {$off >= $worst} {
                set worst $off
                set worst_pin [format "%s at %.1f" $pin $time]
            }
        }
        incr faults $over
        lappend summary [format "%s %s %.1f of %.0f ps" $clock_name $corner $worst $limit]
        puts [format "port_skew: %-5s %-3s %7d %9.1f %9.1f %9.1f %9.1f | %5d %10.1f %8.1f %5d  %s" \
            $clock_name $corner [llength $times] $mean $low $high [expr {$high - $low}] \
            [dict size [dict get $figure ports]] $worst $limit $over $worst_pin]
    }
}

if {$faults} {
    puts "port_skew: FAIL $faults port register arrivals over the limit: [join $summary {, }]"
    exit 1
}
puts "port_skew: PASS every port register near its clock's mean arrival: [join $summary {, }]"
exit 0
