# Scan order within each chain, once the clock trees are built

# A chain is cut into segments at its lock-up latches and edge changes, and each segment is taken
# leaf by leaf, from the leaf of the latest clock arrival in shift mode at the fast corner to that
# of the earliest, so that no SI sees its capture edge much later than its launch edge. Among the
# leaves within scan_order_window of the latest one left, the next is one under the same clock gate
# or root if there is one, and the nearest of those. A step between a gated and an ungated subtree
# carries the on-chip variation of both branches, which is where the shift hold misses were.
set block [ord::get_db_block]
set scan_order_window 1.5

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI] || [regexp {^D[HL]Lx} $master] || [string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV)} $master]} {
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

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Index of the instance nearest a position, and its distance.
proc nearest {position insts} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $insts]} {incr index} {
        set gap [manhattan $position [center [lindex $insts $index]]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    list $best $best_distance
}

# The clock gate or root above a leaf net, through buffers.
proc branch_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [$inst getName] }
    }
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
                set wire_before [expr {$wire_before + [manhattan [center $previous] [center $inst]]}]
                if {[dict get $arrivals $inst] - [dict get $arrivals $previous] > $scan_order_window} { incr late_before }
            }
            set previous $inst
        }

        set leaves {}
        foreach inst $flops {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set leaf_arrivals {}
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach inst $members {
                set sum [expr {$sum + [dict get $arrivals $inst]}]
            }
            dict set leaf_arrivals $leaf [expr {$sum / [llength $members]}]
        }
        set left [lmap entry [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] {
            list $leaf [dict get $leaf_arrivals $leaf]
        }]] { lindex $entry 0 }]

        set order {}
        set branch ""
        while {[llength $left]} {
            set latest [dict get $leaf_arrivals [lindex $left 0]]
            set best ""
            foreach same_branch {1 0} {
                for {set candidate 0} {$candidate < [llength $left]} {incr candidate} {
                    set leaf [lindex $left $candidate]
                    if {[dict get $leaf_arrivals $leaf] < $latest - $scan_order_window} break
                    if {$same_branch && [branch_of $leaf] ne $branch} continue
                    set gap [lindex [nearest $position [dict get $leaves $leaf]] 1]
                    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $candidate $gap] }
                }
                if {$best ne ""} break
            }
            set leaf [lindex $left [lindex $best 0]]
            set left [lreplace $left [lindex $best 0] [lindex $best 0]]
            set branch [branch_of $leaf]
            set members [dict get $leaves $leaf]
            while {[llength $members]} {
                set index [lindex [nearest $position $members] 0]
                set inst [lindex $members $index]
                lappend order $inst
                set members [lreplace $members $index $index]
                set position [center $inst]
            }
        }

        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                set wire_after [expr {$wire_after + [manhattan [center $previous] [center $inst]]}]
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

# Buffers and inverters that drove only scan inputs are left without loads and go.
set removed 0
while {[llength $orphans]} {
    set next {}
    foreach net [lsort -unique $orphans] {
        if {[$block findNet [$net getName]] eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {$loads || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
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
