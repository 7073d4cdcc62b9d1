# ----------------------------------------------------------------------------
# check_route.tcl   Routed layout against the flow's pass rules
# ----------------------------------------------------------------------------
# Reads ROUTE_DEF, ROUTE_SPEF and ROUTE_DRC in openroad. Fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# placement, an unconnected supply, an unrouted net, a router violation or
# negative slack, unless signoff/pending lists that item.
set platform $::env(PLATFORM_DIR)
set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "check_route: $name PASS $text"
    } elseif {[pending $name]} {
        puts "check_route: $name OPEN $text (listed in signoff/pending)"
    } else {
        puts "check_route: $name FAIL $text"
        incr failures
    }
}

# A pending row names the block and the sign-off item, as wpe:slack or
# wpe_g3:routing.
proc pending {name} {
    if {![file exists signoff/pending]} { return 0 }
    set item [dict get {slack slack drc routing unrouted routing supplies grid
                        placement placement unconstrained constrained
                        unmatched sdc} $name]
    set wanted "[[ord::get_db_block] getName]:$item"
    set file [open signoff/pending]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        set key [lindex [split [string trim $row]] 0]
        if {$key ne "" && [string match "${wanted}*" $key]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source scripts/views.tcl
read_kit_lefs $platform
read_kit_liberty $platform {SS FF}
read_def $::env(ROUTE_DEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any get_ports, get_pins or get_cells that matches nothing is reported by
# read_sdc as a warning; each one counts.
set ::clock_tree_built 1
set SIGNOFF_MODE func
with_output_to_variable sdc_text { read_sdc constraints/wpe.sdc }
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_text]
verdict unmatched [expr {$unmatched == 0}] "$unmatched constraint objects match nothing"

set_propagated_clock [all_clocks]
read_spef -corner SS $::env(ROUTE_SPEF)
read_spef -corner FF $::env(ROUTE_SPEF)

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -unclocked -no_clock -loops -generated_clocks }
set problems [regexp -all -line {^\s+\S} $setup_text]
verdict unconstrained [expr {$problems == 0}] "$problems items from check_setup"
if {$problems} { puts $setup_text }

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set illegal 0
if {[catch {check_placement -verbose} message]} {
    puts $message
    set illegal 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        incr illegal
    }
}
verdict placement [expr {$illegal == 0}] "placement and macros"

set unpowered 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        incr unpowered
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
    }
}
verdict supplies [expr {$unpowered == 0}] "$unpowered unconnected supply pins or grids"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "unrouted: [$net getName]" }
    }
}
verdict unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"

set drc_file $::env(ROUTE_DRC)
if {![file exists $drc_file]} {
    verdict drc 0 "the router's violation report $drc_file is missing"
} else {
    set file [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    verdict drc [expr {$markers == 0}] "$markers router violations"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict slack [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]

if {$failures} {
    puts "check_route: FAIL ($failures)"
    exit 1
}
puts "check_route: PASS"
