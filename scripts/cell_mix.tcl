# Threshold-voltage mix of the cells and the core's utilization, in the DEF that CHECK_DEF names

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit 35.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "CHECK_DEF names no readable DEF"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# Every cell with a logic function counts, ties included; taps, fill and decap have none and stay out.
set counts {L 0 SL 0 R 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unknown {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        set tap_area [expr {$tap_area + [area $master]}]
        continue
    }
    if {[$inst isPlaced]} { incr placed }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
        lappend unknown "[$master getName] has no threshold suffix"
        continue
    }
    dict incr counts $flavor
    set cell_area [expr {$cell_area + [area $master]}]
}
if {[llength $unknown]} { error "[llength $unknown] cells not counted: [join [lrange $unknown 0 4] {, }]" }
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { error "no cells in $::env(CHECK_DEF)" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { error "no core rows in $::env(CHECK_DEF)" }
set start [expr {100 * $utilization}]
set used [expr {100 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

# figures
puts "cell_mix: $::env(CHECK_DEF)"
puts [format "| %-6s | %6s | %6s |" flavor cells share]
foreach {flavor name} {L LVT SL SLVT R RVT} {
    puts [format "| %-6s | %6d | %5.1f%% |" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
puts [format "| %-6s | %6d | %6s |" total $cells ""]
puts [format "note  %d of the %d cells placed; taps, fill and decap left out" $placed $cells]
puts [format "note  utilization %.1f%%, cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 (%.1f%% with taps, fill and decap), against %.0f%% at the start" \
    $used $cell_area $macro_area $core_area $with_taps $start]

# verdict
if {$slvt_share > $slvt_limit} {
    puts [format "FAIL  SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
    exit 1
}
puts [format "pass  SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]

} error]} {
    puts "FAIL  cell_mix could not run: $error"
    exit 2
}
