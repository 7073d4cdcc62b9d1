# ----------------------------------------------------------------------------
# spares.tcl   Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cells and mixes
# ----------------------------------------------------------------------------
# Gates are RVT, flops LVT DFFHQN, as synthesis maps them. Spare flops stay
# plain flops: a scan flop with a tied clock could not be stitched.
set masters {
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    dff   DFFHQNx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_R

set mixes {
    grid      {inv 2 buf 1 nand2 2 nor2 2 and2 1 or2 1 aoi21 1 oai21 1 xor2 1 dff 2}
    control   {inv 4 buf 2 nand2 3 nor2 3 and2 1 or2 1 aoi21 2 oai21 2 xor2 1 dff 4}
    registers {inv 7 buf 2 nand2 3 nor2 3 and2 1 or2 1 aoi21 1 oai21 1 xor2 1 dff 6}
}

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------
# The rows stop a halo short of every macro and leave out the pin channels.
# In wpe and wpe_g3 they all span one rectangle. Beside the 84 um macros of
# wpe_w128 they end at different x, and a row line may hold a segment on
# each side of a macro block. The rows are therefore kept as lines of one y,
# each with its segments west to east, and the band is the box around them.
set lines {}
foreach row [$block getRows] {
    dict lappend lines [[$row getBBox] yMin] [list [[$row getBBox] xMin] $row]
}
dict for {y segments} $lines {
    dict set lines $y [lmap entry [lsort -integer -index 0 $segments] { lindex $entry 1 }]
}
set line_ys [lsort -integer [dict keys $lines]]
set first_row [lindex [dict get $lines [lindex $line_ys 0]] 0]
set band_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
set band_y0 [lindex $line_ys 0]
set band_y1 [[[lindex [dict get $lines [lindex $line_ys end]] 0] getBBox] yMax]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set line_count [expr {($band_y1 - $band_y0) / $row_height}]
set group_rows 4

# Blockages over the pin channels
set blocked [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Row segment of line k that holds x, or ""
proc segment_at {k x} {
    global lines band_y0 row_height
    set y [expr {$band_y0 + $k * $row_height}]
    if {![dict exists $lines $y]} { return "" }
    foreach row [dict get $lines $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax]} { return $row }
    }
    return ""
}

# First of the lines that a group centred at y fills
proc first_line {y} {
    global band_y0 row_height group_rows line_count
    set first [expr {int(($y - $band_y0) / $row_height) - $group_rows / 2}]
    expr {min(max($first, 0), $line_count - $group_rows)}
}

# A group can stand at x, y when each of its lines has a segment there and no
# blockage covers the point.
proc usable {x y} {
    global group_rows blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} { return 0 }
    }
    set first [first_line $y]
    for {set k 0} {$k < $group_rows} {incr k} {
        if {[segment_at [expr {$first + $k}] $x] eq ""} { return 0 }
    }
    return 1
}

# The usable point nearest to x, y along x plus y, tried at every line's
# middle and within each segment five microns from its ends
proc nearest_usable {x y} {
    global lines dbu row_height
    if {[usable $x $y]} { return [list $x $y] }
    set inset [expr {5 * $dbu}]
    set best ""
    dict for {line_y segments} $lines {
        set try_y [expr {$line_y + $row_height / 2}]
        foreach row $segments {
            set box [$row getBBox]
            set try_x [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - $inset)}]
            set distance [expr {abs($try_x - $x) + abs($try_y - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {[usable $try_x $try_y]} { set best [list $distance $try_x $try_y] }
        }
    }
    if {$best eq ""} { error "spares: no row room near [expr {double($x) / $dbu}], [expr {double($y) / $dbu}] um" }
    lrange $best 1 2
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Centre and 5 to 95% box of the placed cells whose names match a pattern
proc unit_box {pattern} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no cell matches $pattern" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    list $centre_x $centre_y [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Names carry the prefix u_core. in a top that wraps the block.
set registers_box [unit_box {^(u_core\.)?u_ahb_regs\.}]
set control_units [list \
    step    [unit_box {(^|\.)u_(fit_|ingest_|buffer_)?step\.}] \
    buffers [unit_box {^(u_core\.)?u_buffer_manager\.}] \
    stream  [unit_box {^(u_core\.)?u_stream_port\.}] \
    record  [unit_box {^(u_core\.)?u_record\.}]]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# A grid over the band with cells of about 24 x 22 um, a group at the centre
# of each, so that no point of the band lies more than about 23 um from a
# group (10 by 3 cells in the band of wpe). A grid cell whose centre lies
# over a macro or a pin channel gets no group, so the reach beside the
# macros of wpe_w128 is longer; the stage reports it. A grid cell that holds
# a control unit's centre gets a control group at that centre instead, moved
# to the nearest row room if the centre lies over a macro. The register
# file's cell gets three register groups along the file's column in place
# of its grid group.
set columns [expr {max(1, round(double($band_x1 - $band_x0) / $dbu / 24.0))}]
set levels  [expr {max(1, round(double($band_y1 - $band_y0) / $dbu / 22.0))}]
set pitch_x [expr {double($band_x1 - $band_x0) / $columns}]
set pitch_y [expr {double($band_y1 - $band_y0) / $levels}]

proc grid_cell {x y} {
    global band_x0 band_y0 pitch_x pitch_y columns levels
    set column [expr {min($columns - 1, max(0, int(($x - $band_x0) / $pitch_x)))}]
    set level  [expr {min($levels - 1, max(0, int(($y - $band_y0) / $pitch_y)))}]
    return "$column,$level"
}

set sites {}
set skipped 0
for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($band_x0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($band_y0 + ($level + 0.5) * $pitch_y)}]
        if {![usable $x $y]} {
            incr skipped
            continue
        }
        dict set sites "$column,$level" [list grid $x $y]
    }
}
foreach {unit box} $control_units {
    lassign $box x y
    dict set sites [grid_cell $x $y] [list control {*}[nearest_usable $x $y]]
}

lassign $registers_box registers_x registers_y file_x0 file_y0 file_x1 file_y1
dict unset sites [grid_cell $registers_x $registers_y]
set groups {}
for {set k 0} {$k < 3} {incr k} {
    set y [expr {round($file_y0 + ($k + 0.5) * ($file_y1 - $file_y0) / 3.0)}]
    lappend groups [list registers {*}[nearest_usable $registers_x $y]]
}
set groups [concat $groups [lsort -integer -index 1 [dict values $sites]]]

# ----------------------------------------------------------------------------
# Row space
# ----------------------------------------------------------------------------
# Taps and end caps are fixed. Spare cells are placed fixed on free sites,
# one site apart for pin access, and the legaliser moves the logic off them.
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Left edge of the first free span of a width at or right of x in a row
# segment
proc free_x {row x width} {
    global taken site_width dbu
    set y [[$row getBBox] yMin]
    set spans {}
    if {[dict exists $taken $y]} { set spans [dict get $taken $y] }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span x0 x1
            if {$x < $x1 + $site_width && $x0 < $x + $width + $site_width} {
                set x [expr {$x1 + $site_width}]
                set moved 1
            }
        }
    }
    if {$x + $width > [[$row getBBox] xMax]} { error "spares: row at [expr {double($y) / $dbu}] um has no room" }
    return $x
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group fills four rows around its site, widest cells first into the
# shortest row, each in the segment of its line that holds the site. Every
# input joins the group's tie cell, outputs stay open.
set csv [open $build/spares.csv w]
puts $csv "group,kind,x_um,y_um,[join [dict keys $masters] ,],tielo"

set index 0
set report {}
foreach group $groups {
    lassign $group kind centre_x centre_y
    set name [format "g%02d" $index]
    set mix [dict get $mixes $kind]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${name}_tielo"]
    set low [odb::dbNet_create $block "spare_${name}_low"]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    dict for {cell count} $mix {
        set master [$db findMaster [dict get $masters $cell]]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "spare_${name}_${cell}_$k"]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { $term connect $low }
            }
            lappend cells $inst
        }
    }

    set first [first_line $centre_y]
    set fills {}
    for {set k 0} {$k < $group_rows} {incr k} { lappend fills [list 0 {}] }
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    foreach inst $cells {
        set shortest 0
        for {set k 1} {$k < $group_rows} {incr k} {
            if {[lindex $fills $k 0] < [lindex $fills $shortest 0]} { set shortest $k }
        }
        lassign [lindex $fills $shortest] width members
        set width [expr {$width + [[$inst getMaster] getWidth] + $site_width}]
        lset fills $shortest [list $width [concat $members [list $inst]]]
    }

    # A line that would run past its segment's east end starts further west.
    for {set k 0} {$k < $group_rows} {incr k} {
        lassign [lindex $fills $k] width members
        set row [segment_at [expr {$first + $k}] $centre_x]
        set row_x0 [[$row getBBox] xMin]
        set row_x1 [[$row getBBox] xMax]
        set y [[$row getBBox] yMin]
        set x [expr {$centre_x - $width / 2}]
        set x [expr {$row_x0 + max(0, round(double($x - $row_x0) / $site_width)) * $site_width}]
        if {$x + $width - $site_width > $row_x1} {
            set x [expr {$row_x0 + max(0, int(($row_x1 - $width + $site_width - $row_x0) / $site_width)) * $site_width}]
        }
        foreach inst $members {
            set cell_width [[$inst getMaster] getWidth]
            set x [free_x $row $x $cell_width]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $cell_width}]]
            set x [expr {$x + $cell_width + $site_width}]
        }
    }

    set counts [lmap cell [dict keys $masters] { expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0} }]
    puts $csv [format "%s,%s,%.2f,%.2f,%s,1" $name $kind [expr {double($centre_x) / $dbu}] \
        [expr {double($centre_y) / $dbu}] [join $counts ,]]
    lappend report [list $name $kind $centre_x $centre_y $mix]
    incr index
}
close $csv
global_connect

# Gates and ties keep their size through repair. Repair would put a buffer
# behind a tie cell that drives flop or XOR inputs, so the ties are held too.
# Flops stay free for the tree builder, which stops on a flop marked
# dont_touch.
set spare_gates [get_cells -filter "ref_name != [dict get $masters dff]" spare_g*]
set_dont_touch $spare_gates

# ----------------------------------------------------------------------------
# Reach and reserve
# ----------------------------------------------------------------------------
# Worst distance from a register to its nearest group, along x plus y, over
# all registers and over the register file's. The stage reports it on the
# global placement, and place.tcl again once the cells are legal: beside the
# tall macros of wpe_w128 the global placement still lays registers over the
# macros.
proc print_reach {{stage ""}} {
    global block report dbu
    set reach {all 0 registers 0}
    set worst {all "" registers ""}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set nearest ""
        foreach entry $report {
            lassign $entry name kind group_x group_y
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set scopes all
        if {[regexp {^(u_core\.)?u_ahb_regs\.} [$inst getName]]} { lappend scopes registers }
        foreach scope $scopes {
            if {$nearest > [dict get $reach $scope]} {
                dict set reach $scope $nearest
                dict set worst $scope [$inst getName]
            }
        }
    }
    foreach {scope label} {all "every register" registers "the register file"} {
        puts [format "spares: reach over %s%s %.1f um (%s)" $label $stage \
            [expr {double([dict get $reach $scope]) / $dbu}] [dict get $worst $scope]]
    }
}

# Groups within 15 um of the register file's box hold the spares for a
# change to it: twice the error status change (8 flops, up to 10 inverters,
# a NOR2, an OAI21, an AND2 and an OR2), and at least 16 two-input or
# AOI/OAI gates in all.
set reserve_needed {dff 16 inv 20 nor2 2 oai21 2 and2 2 or2 2 gates 16}
set near_distance [expr {15 * $dbu}]
set reserve [dict create gates 0]
foreach entry $report {
    lassign $entry name kind group_x group_y mix
    set dx [expr {max(0, $file_x0 - $group_x, $group_x - $file_x1)}]
    set dy [expr {max(0, $file_y0 - $group_y, $group_y - $file_y1)}]
    if {hypot($dx, $dy) > $near_distance} continue
    dict for {cell count} $mix {
        dict incr reserve $cell $count
        if {$cell ni {dff inv buf}} { dict incr reserve gates $count }
    }
}

set spare_count [llength [get_cells spare_g*]]
puts [format "spares: %d cells in %d groups, %d gates and ties dont_touch" \
    $spare_count [llength $report] [llength $spare_gates]]
puts [format "spares: grid of %d by %d cells of %.2f x %.2f um over the rows' box of %.2f x %.2f um, %d without a group over macros or channels" \
    $columns $levels [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {double($band_x1 - $band_x0) / $dbu}] \
    [expr {double($band_y1 - $band_y0) / $dbu}] $skipped]
puts [format "spares: register file box %.1f to %.1f by %.1f to %.1f um" [expr {double($file_x0) / $dbu}] \
    [expr {double($file_x1) / $dbu}] [expr {double($file_y0) / $dbu}] [expr {double($file_y1) / $dbu}]]
print_reach
puts "spares: within 15 um of the register file: $reserve"
dict for {cell count} $reserve_needed {
    if {![dict exists $reserve $cell] || [dict get $reserve $cell] < $count} {
        error "spares: the groups by the register file hold fewer than $count $cell"
    }
}
