# Clock insertion and skew, and the lanes' capture spread, on the final layout at one corner

if {[catch {

source [file join [file dirname [info script]] final_timing.tcl]

set insertion_limit 350.0
set skew_limit 80.0
# a release may hold core_clk skew to a bound of its own, below the specification's
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
    set skew_limit $::env(SKEW_LIMIT)
}
set spread_limit 40.0

# The tree targets bind at the slow corner and are only reported at the fast one; the lanes'
# spread binds at both.
set failures 0
set checks 0
proc check {ok binding message} {
    incr ::checks
    if {$ok} {
        puts "pass  $message"
    } elseif {$binding} {
        puts "FAIL  $message"
        incr ::failures
    } else {
        puts "note  $message"
    }
}
set tree_binds [expr {$corner eq "SS"}]

# sinks of every clock, by the clock that reaches them in this mode
set sinks {}
set tied 0
foreach pin [all_registers -clock_pins] {
    if {[tied_clock_pin $pin]} { incr tied; continue }
    dict lappend sinks [the_clock $pin] $pin
}
if {$tied} { puts "note  $tied register clock pins held by tie cells (spare flops) are no clock's sinks" }
if {![dict exists $sinks core_clk]} { error "core_clk reaches no register" }

set rows {}
proc row {clock count early late {spread ""}} {
    lappend ::rows [list $clock $count [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]] $spread]
}

# Skew is the latest late arrival less the earliest early one, so the derates count and no common
# path is credited.
proc extremes {pins} {
    set earliest {}
    set latest {}
    foreach pin $pins {
        lassign [clock_latency $pin] early late
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    list $earliest $latest
}

# core_clk, macros' clock pins included
set core_pins [dict get $sinks core_clk]
lassign [extremes $core_pins] earliest latest
lassign $latest core_insertion latest_pin
set core_skew [expr {$core_insertion - [lindex $earliest 0]}]
row core_clk [llength $core_pins] [lindex $earliest 0] $core_insertion
set macro_pins 0
foreach pin $core_pins {
    if {[get_property [get_property $pin instance] ref_name] in $macro_masters} { incr macro_pins }
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}

# other clocks' sinks, for the table
foreach clock [lsort [dict keys $sinks]] {
    if {$clock eq "core_clk" || [string match lclk_* $clock]} continue
    lassign [extremes [dict get $sinks $clock]] clock_earliest clock_latest
    row $clock [llength [dict get $sinks $clock]] [lindex $clock_earliest 0] [lindex $clock_latest 0]
}

# Lane clocks: capture flops and the capture buffer's write clock. The spread compares late data
# with late clock, the same derate on both, so that it measures how well the paths match.
set buffers [capture_buffers $block]
set lane_results {}
foreach lane $lanes {
    set clock lclk_$lane
    set pins {}
    set offsets {}
    foreach flop [lane_capture $lane] {
        lassign $flop name port edge
        set clock_pin [get_pins $name/CLK]
        set clock_late [lindex [clock_latency $clock_pin] 1]
        set data_late [lindex [data_delay [get_pins $name/D] $port $clock] 1]
        lappend pins $clock_pin
        lappend offsets [list [expr {$data_late - $clock_late}] $port]
    }
    set write_clock [get_pins "[sta_name [dict get $buffers $lane]]/wclk"]
    if {[the_clock $write_clock] ne $clock} { error "the $lane capture buffer writes on [the_clock $write_clock]" }
    lassign [extremes $pins] lane_earliest lane_latest

    # The timer takes the macro's write clock for no register clock, so its rising edge is named.
    lassign [clock_latency $write_clock rise] write_early write_late
    if {$write_early < [lindex $lane_earliest 0]} { set lane_earliest [list $write_early [get_full_name $write_clock]] }
    if {$write_late > [lindex $lane_latest 0]} { set lane_latest [list $write_late [get_full_name $write_clock]] }
    lappend pins $write_clock
    set offsets [lsort -real -index 0 $offsets]
    set spread [expr {[lindex $offsets end 0] - [lindex $offsets 0 0]}]
    row $clock [llength $pins] [lindex $lane_earliest 0] [lindex $lane_latest 0] [format %.1f $spread]
    dict set lane_results $lane [list [lindex $lane_latest 0] $spread [lindex $offsets 0] [lindex $offsets end]]
}

# table
puts [format "| %-9s | %6s | %8s | %8s | %6s | %6s |" clock sinks earliest latest skew "D - CK"]
foreach entry $rows {
    puts [format "| %-9s | %6s | %8s | %8s | %6s | %6s |" {*}$entry]
}
puts "| ps at $corner with derates: earliest early and latest late latency; a lane's sinks are its capture"
puts "| flops and write clock, and D - CK is the spread of late data delay less late clock latency over the flops"

# verdict
check [expr {$core_insertion <= $insertion_limit}] $tree_binds [format \
    "core_clk insertion %.1f ps at %s, over %d sinks with %d of %d macros' clock pins, limit %.0f" \
    $core_insertion $latest_pin [llength $core_pins] $macro_pins $macros $insertion_limit]
check [expr {$core_skew <= $skew_limit}] $tree_binds [format "core_clk skew %.1f ps, from %s to %s, limit %.0f" \
    $core_skew [lindex $earliest 1] $latest_pin $skew_limit]
check [expr {$macro_pins == $macros}] 1 "core_clk reaches $macro_pins of the $macros macros"
dict for {lane result} $lane_results {
    lassign $result insertion spread low high
    check [expr {$insertion <= $insertion_limit}] $tree_binds [format \
        "lclk_%s insertion %.1f ps to 66 capture flops and the write clock, limit %.0f" $lane $insertion $insertion_limit]
    check [expr {$spread <= $spread_limit}] 1 [format \
        "lclk_%s data less clock at the capture flops spreads %.1f ps, from %.1f (%s) to %.1f (%s), limit %.0f" \
        $lane $spread {*}$low {*}$high $spread_limit]
}

puts [expr {$failures ? "measure_clocks: $failures of $checks targets missed at $corner" : "measure_clocks: every target met at $corner"}]

} error]} {
    puts "FAIL  measure_clocks could not run: $error"
    exit 2
}
exit [expr {$failures ? 1 : 0}]
