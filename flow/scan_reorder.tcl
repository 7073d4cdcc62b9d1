# ----------------------------------------------------------------------------
# scan_reorder.tcl   Scan chains reordered along the clock tree
# ----------------------------------------------------------------------------
# Each chain keeps its flops, its ends and its last flop, and is reordered so
# that the flops of one clock gate, and within it of one leaf, follow each
# other. A shift path inside a leaf shares its whole clock path and needs no
# hold buffer. One between two gates shares only the top of the tree, and
# the derates on the rest then ask for one.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The loads of a net, followed through buffers and inverters: for each, the
# pin on the net, the pin or port at the end, and its kind (pin or port)
proc loads_behind {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [loads_behind [$output getNet]] {
                        lappend loads [list $iterm {*}[lrange $load 1 end]]
                    }
                }
            }
        } else {
            lappend loads [list $iterm $iterm pin]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list $bterm $bterm port] }
    }
    return $loads
}

# Flops of chain k in order, the net in front of the first, and the pin
# that takes the last flop's output to scan_out[k]: the input of the buffer
# at the port, or the port itself
proc trace_chain {k} {
    global block
    set port_out [$block findBTerm "scan_out\[$k\]"]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set head ""
    set flops {}
    while 1 {
        set next ""
        set done 0
        foreach load [loads_behind $net] {
            lassign $load first last type
            if {$type eq "port"} {
                if {$last eq $port_out} { set done 1 }
                continue
            }
            if {[[$last getMTerm] getName] eq "SI"} { set next $last }
        }
        if {$done} break
        if {$next eq ""} { error "scan_reorder: chain $k breaks after [llength $flops] flops" }
        if {$head eq ""} { set head [$next getNet] }
        set flop [$next getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    set tail $port_out
    foreach iterm [[$port_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} { set tail $input }
            }
        }
    }
    list $flops $head $tail
}

proc leaf_of {flop} {
    [[$flop findITerm CLK] getNet] getName
}

# Shift paths that cross from one leaf, or one gate, to another
proc crossings {flops key_proc} {
    set count 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[$key_proc [lindex $flops $i]] ne [$key_proc [lindex $flops [expr {$i - 1}]]]} { incr count }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A group holds the flops of one gate, then of one leaf, that lie together
# along the stitched order. A gate or leaf met again after more than run_gap
# other flops starts a new group, so that a spread group draws no long
# wires. Groups keep their mean place in the stitched order, and a leaf is
# walked from the flop nearest to the last one placed. The last flop stays
# last, since the stitching chose it to be no synchroniser's first stage.
set run_gap 64

# The clock gate in front of a flop, or the clock port's name
proc gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {point flops} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# Members {flop index} grouped by the key that key_proc gives, split where a
# key is left for more than run_gap places, sorted by mean index
proc runs {members key_proc} {
    global run_gap
    set seen {}
    set groups {}
    foreach member $members {
        lassign $member flop index
        set key [$key_proc $flop]
        if {![dict exists $seen $key] || $index - [lindex [dict get $seen $key] 1] > $run_gap} {
            lappend groups {}
            dict set seen $key [list [expr {[llength $groups] - 1}] $index]
        }
        set group [lindex [dict get $seen $key] 0]
        lset groups $group [concat [lindex $groups $group] [list $member]]
        dict set seen $key [list $group $index]
    }
    set keyed {}
    foreach group $groups {
        set sum 0
        foreach member $group { incr sum [lindex $member 1] }
        lappend keyed [list $group [expr {double($sum) / [llength $group]}]]
    }
    lmap entry [lsort -real -index 1 $keyed] { lindex $entry 0 }
}

proc leaf_order {flops} {
    set members {}
    set index 0
    foreach flop [lrange $flops 0 end-1] {
        lappend members [list $flop $index]
        incr index
    }
    set order {}
    set point [centre [lindex $flops 0]]
    foreach gate_group [runs $members gate_of] {
        foreach leaf_group [runs $gate_group leaf_of] {
            set left [lmap member $leaf_group { lindex $member 0 }]
            while {[llength $left]} {
                set flop [nearest $point $left]
                lappend order $flop
                set point [centre $flop]
                set left [lsearch -all -inline -not -exact $left $flop]
            }
        }
    }
    lappend order [lindex $flops end]
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
# Buffers that served a shift path alone lose their loads; repair buffers
# left so are removed, back towards the flop that drove them.
proc remove_idle {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} return
        if {![regexp {^(rebuffer|split|hold|load_slew|wire|max_cap)\d+$} [$driver getName]]} return
        set upstream NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set upstream [$term getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

for {set k 0} {$k < 8} {incr k} {
    lassign [trace_chain $k] flops head tail
    set order [leaf_order $flops]
    set before [list [crossings $flops leaf_of] [crossings $flops gate_of]]
    set after  [list [crossings $order leaf_of] [crossings $order gate_of]]

    set freed {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend freed [$si getNet]
        $si disconnect
    }
    lappend freed [$tail getNet]
    $tail disconnect

    set net $head
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail connect $net
    foreach net [lsort -unique $freed] { remove_idle $net }
    if {[llength [lindex [trace_chain $k] 0]] != [llength $flops]} {
        error "scan_reorder: chain $k no longer holds its [llength $flops] flops"
    }

    puts [format "scan_reorder: chain %d, %d flops, crossings of leaves %d and of gates %d before, %d and %d after" \
        $k [llength $order] {*}$before {*}$after]
}
