# ----------------------------------------------------------------------------
# vt_share.tcl   Threshold-voltage mix of the cells of a layout
# ----------------------------------------------------------------------------
# Run in openroad with LAYOUT_DEF, PLATFORM_DIR and SRAM_MACRO set. Exits 1 when the
# SLVT share is over the limit and 2 when the layout cannot be counted.
set slvt_limit_pct 32.0

proc give_up {message} {
    puts "vt_share: $message"
    puts "vt_share: FAIL (cannot count)"
    exit 2
}

foreach name {LAYOUT_DEF PLATFORM_DIR SRAM_MACRO} {
    if {![info exists ::env($name)]} { give_up "$name must be set" }
}
set platform $::env(PLATFORM_DIR)
set def      $::env(LAYOUT_DEF)
if {![file readable $def]} { give_up "no layout at $def" }

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$::env(SRAM_MACRO).lef
    read_def $def
} message]} {
    give_up "cannot read $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$def holds no design" }

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Taps, fill and decap carry no logic, and their number follows the rows
# and the free area rather than the netlist, so they are left out. The taps
# are LVT by choice and the fill takes the flavour of its neighbours, so
# counting them would move the shares without any change to the logic.
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
              ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {SL 0 L 0 R 0}
set excluded 0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in $physical} {
        incr excluded
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}

if {[llength $unknown]} {
    give_up "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
set cells [expr {$count(SL) + $count(L) + $count(R)}]
if {$cells == 0} { give_up "no standard cells in $def" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "vt_share: %s" $def]
puts [format "vt_share: %d standard cells; %d taps, fill and decap and %d macros left out" \
    $cells $excluded $macros]
foreach {name flavour} {SLVT SL LVT L RVT R} {
    puts [format "vt_share: %-4s %7d cells %6.2f%%" $name $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}]]
}

set slvt_pct [expr {100.0 * $count(SL) / $cells}]
if {$slvt_pct <= $slvt_limit_pct} {
    puts [format "vt_share: PASS SLVT %.2f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
    exit 0
}
puts [format "vt_share: FAIL SLVT %.2f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
exit 1
