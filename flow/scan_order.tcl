# Scan order within each chain, once the clock trees are built

# A chain is cut into segments at its lock-up latches and edge changes. Within a segment the flops
# are taken from the latest clock arrival in shift mode at the fast corner to the earliest, so that
# no SI sees its capture edge much later than its launch edge. Among the flops that arrive within
# scan_order_window of the latest one left, the nearest comes next, which keeps the wires short.
set block [ord::get_db_block]
set scan_order_window 3.0

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI] || [regexp {^D[HL]Lx} $master] || [string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
        }
    }
    return $found
}

proc flop_edge {inst} {
    expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}
}

proc shift_arrival {inst} {
    set edge [flop_edge $inst]
    dict for {key value} [pin_arrivals [get_pins [$inst getName]/CLK] shift_fast] {
        lassign $key clock clock_edge transition
        if {$clock_edge eq $edge && $transition eq $edge} {
            return [expr {([lindex $value 0] + [lindex $value 1]) / 2.0}]
        }
    }
    error "[$inst getName] has no $edge arrival in shift mode"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chains as they were stitched: {head_net segment.. tail_iterm}, a segment being {latch flops}
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set head_net [[lindex [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]] 0] getNet]
    set segments {}
    set flops {}
    set latch ""
    set net $head_net
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_order: chain $index branches or breaks"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} break
        if {[regexp {^D[HL]Lx} [[$inst getMaster] getName]]} {
            lappend segments [list $latch $flops]
            set latch $inst
            set flops {}
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[llength $flops] && [flop_edge $inst] ne [flop_edge [lindex $flops end]]} {
            lappend segments [list $latch $flops]
            set latch ""
            set flops {}
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend segments [list $latch $flops]
    lappend chains [list $head_net $segments $iterm]
}

# domain of each flop, for the rule that no chain ends on a synchronizer's first stage
set domain_of {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict set domain_of [$inst getName] [scan_domain $inst] }
}

# SI pins under the hold margin in either mode and corner
proc short_scan_inputs {} {
    global hold_margin
    set short 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set slack [get_property [get_pins [$inst getName]/SI] slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} { incr short }
    }
    return $short
}
set short_before [short_scan_inputs]

# order each segment, and count the steps whose capture clock is later than the launch clock
set reordered {}
set wire_before 0
set wire_after 0
set late_before 0
set late_after 0
foreach chain $chains {
    lassign $chain head_net segments tail
    set head_driver [$head_net getFirstOutput]
    set position [center [expr {$head_driver ne "NULL" ? [$head_driver getInst] : [lindex $segments 0 1 0]}]]
    set new_segments {}
    foreach segment $segments {
        lassign $segment latch flops
        if {$latch ne ""} { set position [center $latch] }
        set arrivals {}
        foreach inst $flops {
            dict set arrivals $inst [shift_arrival $inst]
        }
        set previous ""
        foreach inst $flops {
            if {$previous ne ""} {
                set wire_before [expr {$wire_before + [distance [center $previous] [center $inst]]}]
                if {[dict get $arrivals $inst] - [dict get $arrivals $previous] > $scan_order_window} { incr late_before }
            }
            set previous $inst
        }

        set left [lmap entry [lsort -real -decreasing -index 1 [lmap inst $flops { list $inst [dict get $arrivals $inst] }]] { lindex $entry 0 }]
        set order {}
        while {[llength $left]} {
            set latest [dict get $arrivals [lindex $left 0]]
            set best 0
            set best_distance ""
            for {set candidate 0} {$candidate < [llength $left]} {incr candidate} {
                set inst [lindex $left $candidate]
                if {[dict get $arrivals $inst] < $latest - $scan_order_window} break
                set gap [distance $position [center $inst]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $candidate
                    set best_distance $gap
                }
            }
            set inst [lindex $left $best]
            lappend order $inst
            set left [lreplace $left $best $best]
            set position [center $inst]
        }

        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                set wire_after [expr {$wire_after + [distance [center $previous] [center $inst]]}]
                if {[dict get $arrivals $inst] - [dict get $arrivals $previous] > $scan_order_window} { incr late_after }
            }
            set previous $inst
        }
        lappend new_segments [list $latch $order]
    }

    # The last flop moves to the end of its chain past any synchronizer first stages.
    set order [lindex $new_segments end 1]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_stage [lindex $order $last] $domain_of]} {
        incr last -1
    }
    if {[is_first_stage [lindex $order $last] $domain_of]} {
        error "scan_order: every flop of a chain's last segment is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lset new_segments end 1 $order
    lappend reordered [list $head_net $new_segments $tail]
}

# Rewire: each SI, latch D and scan output buffer takes the net of the stage before it directly.
# Capture flops are held from repair, so their hold is lifted for the change and put back.
set orphans {}
foreach chain $reordered {
    lassign $chain net segments tail
    foreach segment $segments {
        lassign $segment latch flops
        if {$latch ne ""} {
            set d [$latch findITerm D]
            lappend orphans [$d getNet]
            $d disconnect
            $d connect $net
            set net [[$latch findITerm Q] getNet]
        }
        foreach inst $flops {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set si [$inst findITerm SI]
            lappend orphans [$si getNet]
            $si disconnect
            $si connect $net
            $inst setDoNotTouch $held
            set net [[$inst findITerm QN] getNet]
        }
    }
    lappend orphans [$tail getNet]
    $tail disconnect
    $tail connect $net
}

# Buffers that drove only scan inputs are left without loads and go.
set removed 0
while {[llength $orphans]} {
    set next {}
    foreach net [lsort -unique $orphans] {
        if {[$block findNet [$net getName]] eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {$loads || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffer [$driver getInst]
        lappend next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    set orphans $next
}

estimate_parasitics -placement
puts [format "scan_order: %d SI pins under the %.1f ps hold margin before, %d after" $short_before $hold_margin [short_scan_inputs]]
puts [format "scan_order: %d steps with a later capture clock before, %d after (window %.1f ps); scan wire %.0f um before, %.0f um after; %d buffers removed" \
    $late_before $late_after $scan_order_window [expr {$wire_before / double([$block getDbUnitsPerMicron])}] \
    [expr {$wire_after / double([$block getDbUnitsPerMicron])}] $removed]
