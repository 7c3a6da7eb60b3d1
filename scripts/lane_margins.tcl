# Setup and hold margin of every lane capture flop against the pin window, at one corner

if {[catch {

source [file join [file dirname [info script]] final_timing.tcl]

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
# the window of the grade, which the SDC's lane input delays set; it names the window in the table
set window_ps [expr {[info exists ::env(LANE_WINDOW_PS)] && $::env(LANE_WINDOW_PS) ne "" ? $::env(LANE_WINDOW_PS) : 150}]
file mkdir $report_dir

proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_full_name $pin] has no $side path from its lane port"
    }
    return $value
}

# margins, flop by flop
set rows {}
set summary {}
foreach lane $lanes {
    set worst_setup {}
    set worst_hold {}
    set missed 0
    foreach flop [lsort -index 2 [lsort -dictionary -index 1 [lane_capture $lane]]] {
        lassign $flop name port edge
        set pin [get_pins $name/D]
        set setup [slack $pin max]
        set hold [slack $pin min]
        lappend rows [list $lane $port $name $edge [format %.1f $setup] [format %.1f $hold]]
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $port $edge] }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $port $edge] }
        if {$setup < 0 || $hold < 0} { incr missed }
    }
    dict set summary $lane [list $worst_setup $worst_hold $missed]
}

# CSV, with a row of each lane's minimum after its flops
set csv [open $report_dir/lane_margins_$corner.csv w]
puts $csv "corner,lane,port,flop,edge,setup_ps,hold_ps"
foreach lane $lanes {
    foreach entry [lsearch -all -inline -index 0 $rows $lane] {
        puts $csv [join [linsert $entry 0 $corner] ,]
    }
    lassign [dict get $summary $lane] worst_setup worst_hold
    puts $csv [join [list $corner $lane "" minimum both [format %.1f [lindex $worst_setup 0]] [format %.1f [lindex $worst_hold 0]]] ,]
}
close $csv

# reStructuredText for the hand-off
set rst [open $report_dir/lane_margins_$corner.rst w]
set title "Lane capture margins at $corner"
puts $rst "$title\n[string repeat = [string length $title]]\n"
puts $rst "Slack in ps of each capture flop against the pin window, data and strobe valid $window_ps ps either"
puts $rst "side of each lane clock edge. Layout [file tail $layout_def], parasitics\
    [expr {$estimated ? "estimated from placement" : "extracted"}] ([join [lmap file $parasitics { file tail $file }] {, }]).\n"
puts $rst ".. csv-table:: Minimum of each lane"
puts $rst "   :header: lane, setup, at, hold, at, flops with negative slack\n"
dict for {lane result} $summary {
    lassign $result worst_setup worst_hold missed
    puts $rst [format "   %s, %.1f, %s %s, %.1f, %s %s, %d" $lane {*}$worst_setup {*}$worst_hold $missed]
}
puts $rst "\n.. csv-table:: Every capture flop"
puts $rst "   :header: lane, port, flop, edge, setup, hold\n"
foreach entry $rows {
    puts $rst "   [join $entry {, }]"
}
puts $rst ""
close $rst

# table and verdict
puts [format "| %-4s | %7s | %-22s | %7s | %-22s |" lane setup at hold at]
dict for {lane result} $summary {
    lassign $result worst_setup worst_hold
    puts [format "| %-4s | %7.1f | %-22s | %7.1f | %-22s |" $lane [lindex $worst_setup 0] [join [lrange $worst_setup 1 2]] \
        [lindex $worst_hold 0] [join [lrange $worst_hold 1 2]]]
}
puts "| worst slack in ps at $corner over the 66 capture flops of a lane; every flop in $report_dir/lane_margins_$corner.csv"
set failures 0
dict for {lane result} $summary {
    lassign $result worst_setup worst_hold missed
    if {$missed} {
        puts [format "FAIL  lane %s: %d capture flops outside the window, worst setup %.1f ps (%s %s), worst hold %.1f ps (%s %s)" \
            $lane $missed {*}$worst_setup {*}$worst_hold]
        incr failures
    } else {
        puts [format "pass  lane %s: every capture flop inside the window, setup %.1f ps and hold %.1f ps at least" \
            $lane [lindex $worst_setup 0] [lindex $worst_hold 0]]
    }
}
puts [expr {$failures ? "lane_margins: $failures of [llength $lanes] lanes outside their window at $corner" : "lane_margins: every lane inside its window at $corner"}]

} error]} {
    puts "FAIL  lane_margins could not run: $error"
    exit 2
}
exit [expr {$failures ? 1 : 0}]
