# Spare-cell islands, before placement: a grid of islands over the standard-cell rows, each placed and
# fixed, its inputs tied through its own tie cells and its outputs open, so that a later metal-only
# change finds gates within spare_reach of any point of the logic. The flops stay off the clock
# tree (their clock is tied low) and off the scan chains (they are plain flops, which the stitch
# never takes). Only a layout variant that sets spare_cells has this stage.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db [stage_input spares scan_swap]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {![llength $spare_cells]} { error "spares: this variant sets no spare_cells" }

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}
proc um {value} { expr {round($value * $::dbu)} }

# Row segments by their y, and what stands in them already (taps, end caps).
set row_height ""
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
}
set row_ys [lsort -integer [dict keys $segments]]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The segment of the row at y that holds x to x + width, as {x0 x1 orient}, or the empty string.
proc segment_at {y x width} {
    if {![dict exists $::segments $y]} { return "" }
    foreach segment [dict get $::segments $y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $width <= $x1} { return $segment }
    }
    return ""
}

# Places that an island must leave to others: each lane's capture strip with the lane's buffer
# offset, and the room in front of each macro's pins that hold buffers and bank wiring need.
set keep_out {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [expr {[$box xMax] + [um $lane_buffer_offset]}] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [um $macro_halo]
    set room [um $pin_room]
    switch [dict get $macro_pin_faces [[$inst getMaster] getName]] {
        W { lappend keep_out [list [expr {[$box xMin] - $halo - $room}] [$box yMin] [$box xMin] [$box yMax]] }
        E { lappend keep_out [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo + $room}] [$box yMax]] }
    }
}
proc kept_out {x0 y0 x1 y1} {
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
    }
    return 0
}

# An island's cells, in the order that they fill its rows.
set island_cells {}
foreach {kind count} $spare_cells {
    for {set n 0} {$n < $count} {incr n} { lappend island_cells [list $kind $n] }
}
set island_width 0
foreach cell $island_cells {
    set island_width [expr {$island_width + [[find_master [lindex $cell 0]_ASAP7_75t_L] getWidth]}]
}
set island_row_width [expr {$island_width / $spare_island_rows + [um 1.0]}]

# Whether an island fits with its corner at x, y: each of its rows must hold its share with room
# for a tap or two, and it must keep out of the places above.
proc island_fits {x y} {
    global island_row_width spare_island_rows row_height
    for {set r 0} {$r < $spare_island_rows} {incr r} {
        if {[segment_at [expr {$y + $r * $row_height}] $x $island_row_width] eq ""} { return 0 }
    }
    expr {![kept_out $x $y [expr {$x + $island_row_width}] [expr {$y + $spare_island_rows * $row_height}]]}
}

# The free island place nearest a point, as {cost x y}, searched over rows within 30 um of it.
proc nearest_place {x y} {
    global row_ys segments dbu island_row_width
    set best ""
    foreach row_y $row_ys {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > 30 * $dbu} continue
        foreach segment [dict get $segments $row_y] {
            lassign $segment x0 x1
            set tries [list $x $x0 [expr {$x1 - $island_row_width}]]
            foreach box $::keep_out {
                lappend tries [expr {[lindex $box 0] - $island_row_width - [um 0.054]}] [lindex $box 2]
            }
            foreach try $tries {
                set try [expr {max($x0, min($try, $x1 - $island_row_width))}]
                set try [expr {$try - ($try - $x0) % [um 0.054]}]
                if {![island_fits $try $row_y]} continue
                set cost [expr {abs($try - $x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $try $row_y] }
            }
        }
    }
    return $best
}

# Points of the standard-cell rows, one every micron or so, for the reach.
set points {}
set step [um 1.0]
set last_y -1000000
foreach y $row_ys {
    if {$y - $last_y < $step} continue
    set last_y $y
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        for {set x $x0} {$x < $x1} {incr x $step} { lappend points [list $x $y] }
    }
}

proc island_box {x y} {
    global island_row_width spare_island_rows row_height
    list $x $y [expr {$x + $island_row_width}] [expr {$y + $spare_island_rows * $row_height}]
}
proc distance_to {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {hypot($dx, $dy)}
}

# Islands on the grid first, where a grid point lies on free rows near it; then one more at the
# point left farthest from every island, until none is farther than the reach less its margin.
set islands {}
set columns [expr {max(1, round(double([$core dx]) / [um $spare_pitch]))}]
set lines [expr {max(1, round(double([$core dy]) / [um $spare_pitch]))}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round([$core xMin] + ($i + 0.5) * [$core dx] / double($columns) - $island_row_width / 2)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * [$core dy] / double($lines))}]
        set place [nearest_place $x $y]
        if {$place eq "" || [lindex $place 0] > [um $spare_grid_slip]} continue
        lappend islands [island_box {*}[lrange $place 1 2]]
    }
}
puts "spares: [llength $islands] islands on a grid of $columns x $lines"
set bound [um [expr {$spare_reach - $spare_reach_margin}]]
while {1} {
    set worst ""
    foreach point $points {
        set near 1e12
        foreach box $islands {
            set d [distance_to $point $box]
            if {$d < $near} { set near $d; if {$near <= $bound} break }
        }
        if {$near > $bound && ($worst eq "" || $near > [lindex $worst 0])} { set worst [list $near $point] }
    }
    if {$worst eq ""} break
    lassign [lindex $worst 1] x y
    set place [nearest_place [expr {$x - $island_row_width / 2}] $y]
    if {$place eq ""} { error [format "spares: no island place near %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
    set box [island_box {*}[lrange $place 1 2]]
    if {$box in $islands} { error [format "spares: %.1f %.1f um stays %.1f um from every island" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $worst 0] / double($dbu)}]] }
    lappend islands $box
    puts [format "spares: island %d added for %.1f %.1f um, %.1f um from the others" [llength $islands] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $worst 0] / double($dbu)}]]
}

# Islands are numbered from south-west to north-east, so that a name tells roughly where it is.
set order [lsort -integer -index 1 [lsort -integer -index 0 $islands]]

# The cells, row by row from the island's corner, each past any tap in its way; every input on the
# island's low or high tie, and every flop's clock low.
set number 0
set made 0
foreach box $order {
    lassign $box x y0
    set island [format %02d $number]
    set low [odb::dbNet_create $block spare_${island}_tie_lo]
    set high [odb::dbNet_create $block spare_${island}_tie_hi]
    set cursor [lrepeat $spare_island_rows $x]
    set row_fill [lrepeat $spare_island_rows 0]
    foreach cell [concat {{TIELOx1 0} {TIEHIx1 0}} $island_cells] {
        lassign $cell kind n
        set master [find_master ${kind}_ASAP7_75t_L]
        set name spare_${island}_${kind}_$n
        set inst [odb::dbInst_create $block $master $name]
        # the row with the least width so far
        set r [lsearch -exact $row_fill [tcl::mathfunc::min {*}$row_fill]]
        set y [expr {$y0 + $r * $row_height}]
        lassign [segment_at $y $x $island_row_width] x0 x1 orient
        set at [lindex $cursor $r]
        set width [$master getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                lassign $span t0 t1
                if {$at < $t1 && $at + $width > $t0} { set at $t1; set moved 1 }
            }
        }
        if {$at + $width > $x1} { error "spares: island $island runs past its row at [expr {$y / double($dbu)}] um" }
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $at [expr {$at + $width}]]
        lset cursor $r [expr {$at + $width}]
        lset row_fill $r [expr {[lindex $row_fill $r] + $width}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind eq "TIELOx1"} { $iterm connect $low }
                if {$kind eq "TIEHIx1"} { $iterm connect $high }
                continue
            }
            set pin [$mterm getName]
            set tie [expr {[lsearch -exact $spare_tied_high "$kind/$pin"] >= 0 ? $high : $low}]
            $iterm connect $tie
        }
        if {![regexp {^DFF} $kind]} { $inst setDoNotTouch 1 }
        incr made
    }
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    incr number
}
global_connect
puts [format "spares: %d cells in %d islands of %d, reach %.1f um less a margin of %.1f um" \
    $made $number [expr {[llength $island_cells] + 2}] $spare_reach $spare_reach_margin]

report_design_area
write_db $build_dir/spares.odb
write_def $build_dir/spares.def
