# ----------------------------------------------------------------------------
# eco.tcl   Metal-only ECO: the patch mapped onto spare cells
# ----------------------------------------------------------------------------
source flow/setup.tcl
read_db $::env(ECO_BASE_ODB)

set eco   $::env(ECO_DIR)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $eco/patch_cells.tcl
source eco/bindings.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc base_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "eco: no instance $instance in the base layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
    return $iterm
}

# ----------------------------------------------------------------------------
# Port bindings
# ----------------------------------------------------------------------------
# Each port gets the base net that it joins and a place that pulls the
# patch's cells towards it. Clock ports are settled per flop below.
set port_net    [dict create]
set port_anchor [dict create]
set moved_pins  [dict create]
set clock_ports [dict create]

foreach {port binding} $bindings {
    lassign $binding kind first second
    switch $kind {
        pin {
            set iterm [base_iterm $first $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "eco: $first/$second has no net" }
            dict set port_net $port $net
            dict set port_anchor $port [centre [$iterm getInst]]
        }
        moved {
            dict set moved_pins $port [base_iterm $first $second]
            dict set port_anchor $port [centre [[base_iterm $first $second] getInst]]
        }
        buffered {
            set net [$block findNet $first]
            if {$net eq "NULL"} { error "eco: no net $first" }
            set loads [$net getITerms]
            if {[llength $loads] != 1} { error "eco: port $first drives [llength $loads] pins, not one buffer" }
            set buffer [[lindex $loads 0] getInst]
            set output {}
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output eq "" || $output eq "NULL"} { error "eco: the buffer of $first drives no net" }
            # A buffered input spreads over its loads, so it pulls nothing.
            dict set port_net $port $output
        }
        clock {
            set leaves {}
            foreach net [$block getNets] {
                if {[string match "clknet_leaf_*_$first" [$net getName]]} { lappend leaves $net }
            }
            if {$leaves eq {}} { error "eco: no leaf net of clock $first" }
            dict set clock_ports $port $leaves
        }
        default { error "eco: unknown binding '$kind' of port $port" }
    }
}

foreach item $patch_ports {
    lassign $item port direction
    if {![dict exists $port_net $port] && ![dict exists $moved_pins $port] && ![dict exists $clock_ports $port]} {
        error "eco: patch port $port has no binding"
    }
}

# ----------------------------------------------------------------------------
# Target places
# ----------------------------------------------------------------------------
# Each cell is drawn to the weighted mean of its bound ports and its
# neighbours, repeated until the places settle. Clock nets pull nothing. A
# net from a flop into logic of the other clock domain is a crossing and
# pulls weakly, so that each synchroniser's stages stay together and the
# crossing takes the long wire.
set cell_nets [dict create]
set net_cells [dict create]
set cell_master [dict create]
set net_driver [dict create]
set flop_clock [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    dict set cell_master $name $master
    foreach {pin net} $pins {
        if {[dict exists $clock_ports $net]} {
            dict set flop_clock $name $net
            continue
        }
        dict lappend cell_nets $name $net
        dict lappend net_cells $net $name
        if {$pin in {Y Q QN}} { dict set net_driver $net $name }
    }
}

# Clock domains that a cell's output reaches, through gates, up to flops
proc domains {name {seen {}}} {
    if {[dict exists $::flop_clock $name]} { return [list [dict get $::flop_clock $name]] }
    if {$name in $seen} { return {} }
    lappend seen $name
    set found {}
    foreach net [dict get $::cell_nets $name] {
        if {![dict exists $::net_driver $net] || [dict get $::net_driver $net] ne $name} { continue }
        foreach load [dict get $::net_cells $net] {
            if {$load eq $name} { continue }
            if {[dict exists $::flop_clock $load]} {
                lappend found [dict get $::flop_clock $load]
            } else {
                lappend found {*}[domains $load $seen]
            }
        }
    }
    return [lsort -unique $found]
}

set net_weight [dict create]
dict for {net cells} $net_cells {
    dict set net_weight $net 1.0
    if {![dict exists $net_driver $net]} { continue }
    set driver [dict get $net_driver $net]
    if {![dict exists $flop_clock $driver]} { continue }
    foreach load $cells {
        if {$load eq $driver} { continue }
        foreach domain [domains $load] {
            if {$domain ne [dict get $flop_clock $driver]} { dict set net_weight $net 0.01 }
        }
    }
}

set anchors {}
dict for {port place} $port_anchor { lappend anchors $place }
set start [list [expr {int([::tcl::mathop::+ {*}[lmap p $anchors {lindex $p 0}]] / [llength $anchors])}] \
                [expr {int([::tcl::mathop::+ {*}[lmap p $anchors {lindex $p 1}]] / [llength $anchors])}]]
set target [dict create]
foreach cell $patch_cells { dict set target [lindex $cell 0] $start }

for {set round 0} {$round < 200} {incr round} {
    set next [dict create]
    dict for {name nets} $cell_nets {
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach net $nets {
            set weight [dict get $net_weight $net]
            if {[dict exists $port_anchor $net]} {
                lassign [dict get $port_anchor $net] x y
                set sum_x [expr {$sum_x + 2 * $weight * $x}]
                set sum_y [expr {$sum_y + 2 * $weight * $y}]
                set sum_weight [expr {$sum_weight + 2 * $weight}]
            }
            foreach other [dict get $net_cells $net] {
                if {$other eq $name} { continue }
                lassign [dict get $target $other] x y
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
        }
        if {$sum_weight == 0} {
            dict set next $name [dict get $target $name]
        } else {
            dict set next $name [list [expr {int($sum_x / $sum_weight)}] [expr {int($sum_y / $sum_weight)}]]
        }
    }
    set target $next
}

# ----------------------------------------------------------------------------
# Spare assignment
# ----------------------------------------------------------------------------
# Flops first, since they are the scarcest, then gates; each takes the free
# spare of its own master nearest to its target.
set free [dict create]
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

set order [concat [lmap c $patch_cells {expr {[string match "DFF*" [lindex $c 1]] ? $c : [continue]}}] \
                  [lmap c $patch_cells {expr {[string match "DFF*" [lindex $c 1]] ? [continue] : $c}}]]
set spare_of [dict create]
set report [open $eco/map.rpt w]
puts $report [format "%-52s %-26s %-24s %9s %9s %7s" "Patch cell" "Master" "Spare" "x um" "y um" "Off um"]
foreach cell $order {
    lassign $cell name master pins
    if {![dict exists $free $master]} { error "eco: no spare $master left for $name" }
    set best {}
    set best_distance {}
    foreach inst [dict get $free $master] {
        set d [distance [centre $inst] [dict get $target $name]]
        if {$best eq {} || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set spare_of $name $best
    lassign [centre $best] x y
    puts $report [format "%-52s %-26s %-24s %9.3f %9.3f %7.1f" $name $master [$best getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every pin of a taken spare leaves its tie net, and the patch's nets are
# made under the prefix eco_. The moved pin leaves its old net last, after
# that net has been read as a port's net.
set changed [dict create]

# A net that a patch flop drives takes the flop's name under the patch's
# scope, with _n for its inverted output, so that the crossings and the
# reports can name it. Other nets keep the patch's names behind eco_.
set net_names [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    if {![string match "DFF*" $master]} { continue }
    set register "$patch_scope.[regsub {\$_.*$} $name {}]"
    foreach {pin net_name} $pins {
        if {$pin eq "QN"} { dict set net_names $net_name "${register}_n" }
        if {$pin eq "Q"}  { dict set net_names $net_name $register }
    }
}

proc patch_net {name} {
    set block [ord::get_db_block]
    if {[dict exists $::net_names $name]} {
        set net_name [dict get $::net_names $name]
    } else {
        set net_name "eco_[string map {\\ {} . _ / _ \[ _ \] _ $ _} $name]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    return $net
}

foreach cell $order {
    lassign $cell name master pins
    set spare [dict get $spare_of $name]
    # Spare gates carry dont_touch, which also bars new connections.
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: spare [$spare getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict append changed [$old getName] " lost [$spare getName]/$pin"
            $iterm disconnect
        }
        if {[dict exists $clock_ports $net_name]} {
            # The flop joins the leaf of the nearest register of its clock.
            # Some leaves sit higher in the tree and feed clock gates or a
            # few early sinks; the nearest leaf buffer was one of them in a
            # first run, 55 ps early, and its synchroniser missed hold by
            # 24 ps at FF.
            set best {}
            set best_distance {}
            foreach leaf [dict get $clock_ports $net_name] {
                foreach sink [$leaf getITerms] {
                    if {[$sink isOutputSignal] || ![[$sink getInst] isPlaced]} { continue }
                    set master [[[$sink getInst] getMaster] getName]
                    if {![string match "SDFH*" $master] && ![string match "DFFH*" $master]} { continue }
                    if {[string match "spare_*" [[$sink getInst] getName]]} { continue }
                    set d [distance [centre [$sink getInst]] [centre $spare]]
                    if {$best eq {} || $d < $best_distance} {
                        set best $leaf
                        set best_distance $d
                    }
                }
            }
            if {$best eq {}} { error "eco: no register on a leaf of clock $net_name" }
            set net $best
        } elseif {[dict exists $port_net $net_name]} {
            set net [dict get $port_net $net_name]
        } else {
            set net [patch_net $net_name]
        }
        $iterm connect $net
        dict append changed [$net getName] " gained [$spare getName]/$pin"
    }
    $spare setDoNotTouch $kept
}

dict for {port iterm} $moved_pins {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict append changed [$old getName] " lost [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
    }
    set net [patch_net $port]
    $iterm connect $net
    dict append changed [$net getName] " gained [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $report

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
# Each changed net must still have one driver.
set names  [open $eco/changed_nets.txt w]
set reasons [open $eco/changed_nets.rpt w]
dict for {name why} $changed {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 && [llength [$net getITerms]] > 0} {
        error "eco: net $name has $drivers drivers after the edit"
    }
    puts $names $name
    puts $reasons "$name [string trim $why]"
}
close $names
close $reasons

write_db  $eco/edit.odb
write_def $eco/edit.def
puts "eco: [llength $patch_cells] patch cells on spares, [dict size $changed] nets changed"
