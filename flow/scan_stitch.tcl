# ----------------------------------------------------------------------------
# scan_stitch.tcl   Eight scan chains by location, and the scan_en tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# The registers and ports within a few gates before a pin.
proc fan_in {iterm} {
    set found {}
    set pins [list $iterm]
    for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
        set next {}
        foreach pin $pins {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next $input }
                }
            }
        }
        set pins $next
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
}
set domain {}
foreach flop $flops {
    dict set domain $flop [clock_port [$flop findITerm CLK]]
}

# A synchroniser's first stage samples rst_n or a register of the other
# clock, directly or through a few gates.
proc first_stage {flop} {
    global domain
    set own [dict get $domain $flop]
    foreach source [fan_in [$flop findITerm D]] {
        if {$source eq "rst_n"} { return 1 }
        if {[dict exists $domain $source] && [dict get $domain $source] ne $own} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 take the clk flops in seven bands from south to north, chain
# 7 the hclk flops. Each chain runs east along the lower half of its band and
# back west along the upper half, so that both ends lie near the west edge.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc u_order {insts} {
    set points [lmap inst $insts { list $inst {*}[centre $inst] }]
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $lower $upper] { lindex $point 0 }
}

set clk_flops  {}
set hclk_flops {}
foreach flop $flops {
    switch [dict get $domain $flop] {
        clk     { lappend clk_flops $flop }
        hclk    { lappend hclk_flops $flop }
        default { error "scan: [$flop getName] has no clock from clk or hclk" }
    }
}

set clk_flops [lmap flop [lsort -integer -index 1 \
    [lmap flop $clk_flops { list $flop [lindex [centre $flop] 1] }]] { lindex $flop 0 }]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last  [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [u_order [lrange $clk_flops $first $last]]
}
lappend chains [u_order $hclk_flops]

set first_stages 0
foreach flop $flops { incr first_stages [first_stage $flop] }
puts "scan: [llength $clk_flops] clk flops, [llength $hclk_flops] hclk flops, $first_stages synchroniser first stages"

# A chain never ends on a synchroniser's first stage: the last register that
# is not one moves to the end.
set chains [lmap chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [first_stage [lindex $chain $end]]} { incr end -1 }
    if {$end < 0} { error "scan: a chain holds only synchroniser first stages" }
    concat [lreplace $chain $end $end] [list [lindex $chain $end]]
}]

# Stitch: scan_in[k] to the first SI, each QN to the next SI, the last QN to
# the buffer in front of scan_out[k], or to the port itself.
set chain_index 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$chain_index\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $port_in connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set out [$flop findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $out connect $net
        }
    }
    set port_out [$block findBTerm "scan_out\[$chain_index\]"]
    set driver ""
    foreach term [[$port_out getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    set buffer_input ""
    if {$driver ne ""} { set buffer_input [[$driver getInst] findITerm A] }
    if {$buffer_input ne "" && $buffer_input ne "NULL"} {
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        $port_out disconnect
        $port_out connect $net
    }
    puts "scan: chain $chain_index holds [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr chain_index
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Every SE pin and clock-gate test enable hangs on scan_en. The loads are
# binned by place, about 32 to a buffer, level by level up to the port.
proc buffer_level {loads level} {
    global block db
    set master [$db findMaster BUFx4_ASAP7_75t_R]
    set points {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {!$found} { lassign [centre [$load getInst]] x y }
        lappend points [list $load $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0 + 1)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
    set count   [expr {([llength $loads] + 31) / 32}]
    set columns [expr {max(1, int(round(sqrt($count * double($width) / $height))))}]
    set rows    [expr {max(1, ($count + $columns - 1) / $columns)}]
    set bins {}
    foreach point $points {
        lassign $point load x y
        set column [expr {int(double($x - $x0) / $width * $columns)}]
        set row    [expr {int(double($y - $y0) / $height * $rows)}]
        dict lappend bins "$column,$row" $point
    }
    set inputs {}
    set index 0
    dict for {bin members} $bins {
        set name "scan_en_l${level}_$index"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member load x y
            $load disconnect
            $load connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [$scan_enable getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
}
set level 0
while {[llength $loads] > 32} {
    set loads [buffer_level $loads $level]
    incr level
}
foreach load $loads {
    $load disconnect
    $load connect $scan_enable
}
global_connect
puts "scan: scan_en tree of $level levels, [llength $loads] buffers at the top"
