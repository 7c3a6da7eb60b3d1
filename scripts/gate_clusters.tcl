# Each clock gate's distance to the middle of its registers and the buffer levels below it, on the
# final layout (CHECK_DEF)

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers below a net, through buffers, and the deepest buffer level on the way
proc sinks_below {net level} {
    set registers {}
    set deepest $level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend registers $inst
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lassign [sinks_below [$output getNet] [expr {$level + 1}]] below depth
            set registers [concat $registers $below]
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    list $registers $deepest
}

set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    lassign [sinks_below [$output getNet] 0] registers levels
    if {![llength $registers]} {
        puts "FAIL  [$inst getName] clocks no register"
        continue
    }
    set x 0.0
    set y 0.0
    foreach register $registers {
        set box [$register getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $registers]
    set box [$inst getBBox]
    set distance [expr {(abs(($x / $count) - ([$box xMin] + [$box xMax]) / 2.0) + abs(($y / $count) - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    lappend rows [list [$inst getName] $count $levels $distance]
}

set by_levels {}
foreach row $rows { dict incr by_levels [lindex $row 2] }
set distances [lsort -real [lmap row $rows { lindex $row 3 }]]
set count [llength $distances]
puts [format "gate_clusters: %d gates, distance from a gate to the middle of its registers %.1f um median, %.1f um at most" \
    $count [lindex $distances [expr {$count / 2}]] [lindex $distances end]]
dict for {levels gates} $by_levels {
    puts "gate_clusters: $gates gates with $levels buffer levels below them"
}
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 4] {
    puts [format "gate_clusters: %s, %d registers, %d levels, %.1f um" {*}$row]
}
