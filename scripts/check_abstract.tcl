# The LEF abstract (CHECK_LEF) against the final layout (LAYOUT_DB)

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set failures 0
proc check {ok message {faults {}}} {
    if {$ok} {
        puts "pass  $message"
        return
    }
    puts "FAIL  $message[expr {[llength $faults] ? ": [join [lrange $faults 0 9] {, }]" : ""}]"
    incr ::failures
}

# abstract: size, pins and their shapes, obstructions, all in database units
set source [open $::env(CHECK_LEF)]
set macro ""
set size {}
set pins {}
set obstructions {}
set section ""
set layer ""
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        SIZE { set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]] }
        PIN { set section pin; set pin [lindex $words 1]; dict set pins $pin {direction {} use {} shapes {}} }
        OBS { set section obs }
        DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
        USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set box [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
            if {[llength $box] != 4 || [lindex $words 5] ne ";"} { error "unread line of $::env(CHECK_LEF): $line" }
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes [list $layer {*}$box] }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $box
            } else {
                error "a shape outside any pin or obstruction in $::env(CHECK_LEF): $line"
            }
        }
        END { if {[lindex $words 1] eq $macro} { set section "" } }
    }
}
close $source
check [expr {$macro eq $design && $size eq [lrange $die_box 2 3]}] \
    "abstract of $macro, [expr {[lindex $size 0] / double($dbu)}] x [expr {[lindex $size 1] / double($dbu)}] um, the die of the layout"

# signal pins: the layout's shapes, on the interface's edge and layer
proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    lassign $::die_box die_x0 die_y0 die_x1 die_y1
    if {$x0 == $die_x0} { return W }
    if {$x1 == $die_x1} { return E }
    if {$y0 == $die_y0} { return S }
    if {$y1 == $die_y1} { return N }
    return inside
}
set wrong {}
set signal_pins 0
set edge_counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set name [$bterm getName]
    incr signal_pins
    if {![dict exists $pins $name]} {
        lappend wrong "$name missing"
        continue
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [dict get $pins $name shapes]
    if {[lsort $shapes] ne [lsort $layout_shapes]} { lappend wrong "$name at [lindex $shapes 0], the layout at [lindex $layout_shapes 0]" }
    if {[dict get $pins $name direction] ne [$bterm getIoType]} { lappend wrong "$name [dict get $pins $name direction]" }
    if {[regexp {^(lane_|lclk_)} $name]} {
        set edge W
    } elseif {[regexp {^(s_axi_|irq|axi_)} $name]} {
        set edge N
    } elseif {[regexp {^(est_|core_clk|core_rst_n)} $name]} {
        set edge E
    } else {
        set edge S
    }
    set layer [expr {$edge in {W E} ? $horizontal_pin_layer : $vertical_pin_layer}]
    foreach shape $shapes {
        if {[edge_of [lrange $shape 1 4]] ne $edge || [lindex $shape 0] ne $layer} { lappend wrong "$name off its edge $edge on $layer" }
    }
    dict incr edge_counts $edge
}
set extra [lmap name [dict keys $pins] {
    expr {[dict get $pins $name use] in {POWER GROUND} || [$block findBTerm $name] ne "NULL" ? [continue] : $name}
}]
foreach name $extra { lappend wrong "$name not in the layout" }
check [expr {![llength $wrong]}] "$signal_pins signal pins as in the layout, on their edges and layers ([join [lmap {edge count} $edge_counts { list $edge $count }] {, }])" $wrong

# supply pins: the straps of the layout's supply pins, ending on the east and west edges
set wrong {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set use [$net getSigType]
    if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
        lappend wrong "$name missing or not $use"
        continue
    }
    set layout_shapes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes [dict get $pins $name shapes]
    set missing [lmap shape $layout_shapes { expr {$shape in $shapes ? [continue] : $shape} }]
    if {[llength $missing]} { lappend wrong "$name lacks [llength $missing] of the layout's [llength $layout_shapes] pin shapes" }
    set sides {}
    foreach shape $shapes {
        if {[lindex $shape 0] ne $supply_pin_layer} { lappend wrong "$name has a shape on [lindex $shape 0]" }
        lassign $shape - x0 y0 x1 y1
        if {$x0 == [lindex $die_box 0]} { dict set sides W $y0,$y1 1 }
        if {$x1 == [lindex $die_box 2]} { dict set sides E $y0,$y1 1 }
    }
    set west [expr {[dict exists $sides W] ? [lsort [dict keys [dict get $sides W]]] : {}}]
    set east [expr {[dict exists $sides E] ? [lsort [dict keys [dict get $sides E]]] : {}}]
    if {![llength $west] || $west ne $east} {
        lappend wrong "$name reaches the west edge with [llength $west] straps and the east with [llength $east]"
    }
    lappend supplies "$name [llength $west] straps"
}
check [expr {![llength $wrong] && [info exists supplies]}] "supply pins on $supply_pin_layer ending at both the east and west edges: [join [expr {[info exists supplies] ? $supplies : {}}] {, }]" $wrong

# obstructions: every wire of the block under an obstruction or a pin of its layer
set cell [expr {2 * $dbu}]
proc bucket_key {x y} { list [expr {$x / $::cell}] [expr {$y / $::cell}] }
set cover {}
proc add_cover {layer box} {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $::cell}]} {$i <= $x1 / $::cell} {incr i} {
        for {set j [expr {$y0 / $::cell}]} {$j <= $y1 / $::cell} {incr j} {
            dict lappend ::cover $layer,$i,$j $box
        }
    }
}
proc covered {layer x y} {
    set key $layer,[expr {$x / $::cell}],[expr {$y / $::cell}]
    if {![dict exists $::cover $key]} { return 0 }
    foreach box [dict get $::cover $key] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
dict for {layer boxes} $obstructions {
    foreach box $boxes { add_cover $layer $box }
}
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] { add_cover [lindex $shape 0] [lrange $shape 1 4] }
}
set bare {}
set wires 0
set layers_used {}
proc check_cover {layer x0 y0 x1 y1 net} {
    dict set ::layers_used $layer 1
    incr ::wires
    foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
        if {![covered $layer $x $y]} {
            dict lappend ::bare $layer "$net at [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double($y) / $::dbu}]]"
            return
        }
    }
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            check_cover [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        check_cover [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
    }
}
set layers [lsort [dict keys $layers_used]]
set unobstructed [lmap layer $layers { expr {[dict exists $obstructions $layer] ? [continue] : $layer} }]
check [expr {![llength $unobstructed]}] "obstructions on every routing layer with wires ([join $layers {, }])" $unobstructed
set examples [concat {*}[lmap {layer list} $bare { lrange $list 0 2 }]]
check [expr {![dict size $bare]}] \
    "$wires wire shapes of the layout under an obstruction or pin of their layer[join [lmap {layer list} $bare { format ", %d bare on %s" [llength $list] $layer }] {}]" $examples

# reserved tracks: no shape of the abstract within a spacing of a chip wire on them
set reserved [$tech findLayer $reserved_layer]
set keep_out [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set reserved_shapes [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
        if {[lindex $shape 0] eq $reserved_layer} { lappend reserved_shapes [lrange $shape 1 4] }
    }
}
set tracks {}
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
    if {($index - $reserved_track_first) % $reserved_track_every == 0} { lappend tracks $x }
    incr index
}
set blocked {}
foreach box $reserved_shapes {
    lassign $box x0 y0 x1 y1
    foreach x $tracks {
        if {$x0 < $x + $keep_out && $x1 > $x - $keep_out} { dict set blocked $x 1 }
    }
}
check [expr {[llength $tracks] > 0 && ![dict size $blocked]}] \
    "[expr {[llength $tracks] - [dict size $blocked]}] of [llength $tracks] reserved $reserved_layer tracks free of the abstract within [expr {double($keep_out) / $dbu}] um" \
    [lmap x [lsort -integer [dict keys $blocked]] { format "x %.3f" [expr {double($x) / $dbu}] }]

puts [expr {$failures ? "check_abstract: $failures checks failed on $::env(CHECK_LEF)" : "check_abstract: the abstract matches the layout"}]

} error]} {
    puts "FAIL  check_abstract could not run: $error"
    exit 2
}
exit [expr {$failures ? 1 : 0}]
