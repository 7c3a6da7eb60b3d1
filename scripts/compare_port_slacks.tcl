# Port slacks of the block against those of its hand-off SDC or its Liberty model, by interface

if {[catch {

lassign $argv kind block_file other_file title
if {$kind ni {sdc model}} { error "the comparison is sdc or model, not '$kind'" }

# An SDC must time the block exactly as the block's own; 0.02 ps is the rounding of the tables.
# A model may be tighter, never looser, except for the slew that its tables interpolate.
set equal_within 0.02
set looser_within 2.0

proc read_slacks {file} {
    set source [open $file]
    while {[gets $source header] >= 0 && [string match "#*" $header]} {}
    if {$header ne "port,check,edge,bound,slack_ps"} { error "$file does not begin with the slack table's header" }
    set slacks {}
    while {[gets $source line] >= 0} {
        lassign [split $line ,] port check edge bound slack
        if {![string is double -strict $slack]} { error "unreadable line in $file: $line" }
        dict set slacks [list $port $check $edge] [list $slack $bound]
    }
    close $source
    if {![dict size $slacks]} { error "$file holds no slack" }
    return $slacks
}
set block [read_slacks $block_file]
set other [read_slacks $other_file]

proc interface {port} {
    foreach {pattern name} {lane_xi_* XI lane_xq_* XQ lane_yi_* YI lane_yq_* YQ s_axi_* AXI4-Lite irq AXI4-Lite
                            est_* record core_rst_n resets axi_aresetn resets scan_* scan} {
        if {[string match $pattern $port]} { return $name }
    }
    error "$port belongs to no interface"
}

# worst of each interface, check and edge; differences are other less block
set groups {}
set faults {}
set unjudged {}
dict for {key value} $block {
    lassign $key port check edge
    lassign $value slack bound
    set group [list [interface $port] $check $edge]
    if {![dict exists $other $key]} {
        if {$kind eq "model" && $bound eq "max_delay"} {
            lappend unjudged [list {} $port $check]
        } else {
            lappend faults [list lacks $port $check $edge $slack]
        }
        dict lappend groups $group [list $slack {} {}]
        continue
    }
    set other_slack [lindex [dict get $other $key] 0]
    set difference [expr {$other_slack - $slack}]
    dict lappend groups $group [list $slack $other_slack $difference]
    if {$kind eq "sdc"} {
        if {abs($difference) > $equal_within} { lappend faults [list differs $port $check $edge $slack $other_slack] }
    } elseif {$bound eq "max_delay"} {
        lappend unjudged [list $difference $port $check]
    } elseif {$difference > $looser_within} {
        lappend faults [list looser $port $check $edge $slack $other_slack]
    }
}

# A check that only the model makes is tighter, not wrong: in shift mode the plain session leaves
# the registers behind clock gates untimed, since OpenSTA passes no edge through a gate whose test
# enable is held at 1, and the model times them.
set added {}
dict for {key value} $other {
    if {[dict exists $block $key]} continue
    if {$kind eq "sdc"} {
        lappend faults [list adds {*}$key [lindex $value 0]]
    } else {
        lappend added [join [lrange $key 0 1]]
    }
}

# table
set other_name [dict get {sdc "hand-off" model model} $kind]
puts [format "| %-9s | %-5s | %-4s | %5s | %9s | %9s | %17s |" interface check edge ports block $other_name "difference"]
foreach group [lsort -index 0 [dict keys $groups]] {
    set entries [dict get $groups $group]
    set block_worst [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set others [lmap entry $entries { expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]} }]
    set differences [lmap entry $entries { expr {[lindex $entry 2] eq "" ? [continue] : [lindex $entry 2]} }]
    set other_worst none
    if {[llength $others]} { set other_worst [format %.2f [tcl::mathfunc::min {*}$others]] }
    set spread [expr {[llength $differences] ? [format "%+.2f to %+.2f" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]] : ""}]
    puts [format "| %-9s | %-5s | %-4s | %5d | %9.2f | %9s | %17s |" {*}$group [llength $entries] $block_worst $other_worst $spread]
}
puts "| $title: worst slack in ps of the ports of each interface, and the $other_name's difference from the block's"

# verdict
foreach fault [lrange $faults 0 19] {
    lassign $fault what port check edge slack other_slack
    switch $what {
        lacks   { puts [format "FAIL  the %s has no %s check at %s on the %s edge, where the block has %.2f ps" $other_name $check $port $edge $slack] }
        differs { puts [format "FAIL  %s %s on the %s edge: block %.2f ps, %s %.2f ps" $port $check $edge $slack $other_name $other_slack] }
        looser  { puts [format "FAIL  %s %s on the %s edge: the %s is looser, %.2f ps against the block's %.2f ps" $port $check $edge $other_name $other_slack $slack] }
        adds    { puts [format "FAIL  the %s times %s %s on the %s edge, which the block does not (%.2f ps)" $other_name $port $check $edge $slack] }
    }
}
# A Liberty model holds no set_max_delay, and its arcs count from the clock pin, so it can't keep a
# bound that ignores the clock's insertion.
if {[llength $unjudged]} {
    set timed [lmap entry $unjudged { expr {[lindex $entry 0] eq "" ? [continue] : $entry} }]
    set note [format "note  %d slacks under set_max_delay are not judged, %d of them missing from the model" \
        [llength $unjudged] [expr {[llength $unjudged] - [llength $timed]}]]
    if {[llength $timed]} {
        lassign [lindex [lsort -real -index 0 $timed] end] most port check
        append note [format ", the rest up to %.2f ps looser (%s %s)" $most $port $check]
    }
    puts $note
}
if {[llength $added]} {
    puts "note  [llength $added] checks of the model that the block's session does not make, such as [join [lrange $added 0 3] {, }]"
}
if {[llength $faults]} {
    puts "compare_port_slacks: [llength $faults] port slacks of the $other_name disagree with the block's, $title"
} elseif {$kind eq "sdc"} {
    puts "pass  [dict size $block] port slacks of the hand-off SDC equal the block's within $equal_within ps, $title"
} else {
    puts "pass  [expr {[dict size $block] - [llength $unjudged]}] port checks of the block are in the model, none looser by more than $looser_within ps, $title"
}

} error]} {
    puts "FAIL  compare_port_slacks could not run: $error"
    exit 2
}
exit [expr {[llength $faults] ? 1 : 0}]
