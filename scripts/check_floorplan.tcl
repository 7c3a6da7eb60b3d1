# Floorplan and scan targets on the flow settings and a floorplan or placed DEF (CHECK_DEF)

source [file join [file dirname [info script]] .. flow settings.tcl]

# the plan's targets
set plan_utilization 0.54
set plan_aspect_ratio 2.0
set plan_chains 16
set plan_chain_balance 0.10
set plan_top_layer M7
set plan_reserved_every 3

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc microns {value} { expr {double($value) / $::dbu} }
proc check {ok message {faults {}}} {
    if {$ok} {
        puts "pass  $message"
        return
    }
    puts "FAIL  $message[expr {[llength $faults] ? ": [join [lrange $faults 0 9] {, }]" : ""}]"
    incr ::failures
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set placed [expr {[$block findInst scan_out_buffer_0] ne "NULL"}]

# settings
check [expr {$utilization == $plan_utilization && $aspect_ratio == $plan_aspect_ratio && $scan_chain_count == $plan_chains
    && $scan_balance <= $plan_chain_balance && $reserved_layer eq $plan_top_layer && $reserved_track_every == $plan_reserved_every}] \
    "settings: utilization $utilization, aspect $aspect_ratio, $scan_chain_count chains, every $reserved_track_every $reserved_layer track reserved"
lassign [split $signal_layers -] low high
check [expr {$top_routing_layer eq $plan_top_layer && $high eq $plan_top_layer && $low in {M1 M2} && $supply_pin_layer in {M6 M7}}] \
    "routing on $signal_layers, supply pins on $supply_pin_layer"

# outline; cells count only at the floorplan, before scan and repair add to them
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set measured [expr {$area / ($core_width * $core_height)}]
check [expr {abs($core_height / $core_width - $plan_aspect_ratio) < 0.02}] \
    [format "core %.1f x %.1f um, height over width %.2f" $core_width $core_height [expr {$core_height / $core_width}]]
if {$placed} {
    puts [format "note  utilization %.1f%% after placement" [expr {100 * $measured}]]
} elseif {[llength $core_size]} {
    # A layout that keeps an earlier release's outline is held to that outline; its utilization
    # follows from its own cells.
    lassign $core_size kept_width kept_height
    check [expr {abs($core_width - $kept_width) < 0.001 && abs($core_height - $kept_height) < 0.001}] \
        [format "core %.3f x %.3f um, the kept outline's, at %.1f%% utilization at the floorplan" $core_width $core_height [expr {100 * $measured}]]
} else {
    check [expr {abs($measured - $plan_utilization) < 0.01}] [format "utilization %.1f%% at the floorplan" [expr {100 * $measured}]]
}

# keep-outs: no row and no cell within the halo of a macro
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
        if {[overlaps $keep_out [box_of $row]]} { lappend intruders [$row getName] }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps $keep_out [box_of $inst]]} { lappend intruders [$inst getName] }
    }
}
check [expr {![llength $intruders]}] "no row or cell within $macro_halo um of a macro" $intruders

# macros: pins toward their logic, capture buffers in their lane's band, banks by polarization
set band_height [expr {$core_height / [llength $lanes]}]
proc band_of {y} { lindex $::lanes [expr {int(($y - $::core_y0) / $::band_height)}] }
set wrong {}
foreach inst $macros {
    set master [$inst getMaster]
    set turned {R0 {W W E E S S N N} MY {W E E W S S N N} MX {W W E E S N N S} R180 {W E E W S N N S}}
    set face [dict get [dict get $turned [$inst getOrient]] [pin_face $master]]
    if {$face ne [dict get $macro_pin_faces [$master getName]]} { lappend wrong "[$inst getName] faces $face" }
}
dict for {lane inst} [capture_buffers $block] {
    set band [band_of [microns [[$inst getBBox] yCenter]]]
    if {$band ne $lane} { lappend wrong "the $lane capture buffer in the band of $band" }
}
# A bank's polarization is the one its instance name gives. The flow finds it by logic depth from
# the capture buffers, which the hold buffers of a routed layout can change.
set named_banks {}
foreach inst [instances_of $block fakeram7_64x256] {
    if {![regexp {g_polarization\\?\[([01])\\?\]} [$inst getName] -> index]} {
        error "bank [$inst getName] names no polarization"
    }
    dict lappend named_banks [lindex {x y} $index] $inst
}
dict for {polarization banks} $named_banks {
    foreach inst $banks {
        set south [expr {[microns [[$inst getBBox] yCenter]] < $core_y0 + $core_height / 2}]
        if {$south != ($polarization eq "x") || [microns [[$inst getBBox] xMax]] < $core_x1 - 2 * $macro_halo} {
            lappend wrong "bank [$inst getName] of $polarization out of its half of the east column"
        }
    }
}
check [expr {![llength $wrong]}] "macros face their logic and sit in their bands" $wrong

# capture flops in their lane's strip by the pins
if {$placed} {
    set strays {}
    foreach lane $lanes {
        foreach inst [capture_flops $block $lane] {
            set x [microns [[$inst getBBox] xMax]]
            set y [microns [[$inst getBBox] yCenter]]
            if {$x > $core_x0 + $lane_strip_width || [band_of $y] ne $lane} { lappend strays [$inst getName] }
        }
    }
    check [expr {![llength $strays]}] "capture flops in their lane's strip by the pins" $strays
}

# pins: side and band of every interface, lane clocks in the middle of their groups
proc pin_place {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [microns [[$bpin getBBox] xCenter]]
    set y [microns [[$bpin getBBox] yCenter]]
    set side [expr {$x <= [microns [$die xMin]] + 1 ? "W" : $x >= [microns [$die xMax]] - 1 ? "E" : $y <= [microns [$die yMin]] + 1 ? "S" : "N"}]
    list $side $x $y [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [pin_place $name] side x y layer
    if {[regexp {^(?:lane_|lclk_)(\w\w)} $name -> lane]} {
        set ok [expr {$side eq "W" && [band_of $y] eq $lane}]
    } elseif {[regexp {^(s_axi_|irq|axi_)} $name]} {
        set ok [expr {$side eq "N"}]
    } elseif {[regexp {^(est_|core_clk|core_rst_n)} $name]} {
        set ok [expr {$side eq "E" && abs($y - ($core_y0 + $core_height / 2)) < $core_height / 4}]
    } else {
        set ok [expr {[regexp {^scan_} $name] && $side eq "S"}]
    }
    if {$layer ne [expr {$side in {W E} ? $horizontal_pin_layer : $vertical_pin_layer}]} { set ok 0 }
    if {!$ok} { lappend misplaced "$name ($side $layer)" }
}
foreach lane $lanes {
    set ys [lsort -real [lmap bterm [$block getBTerms] {
        expr {[string match lane_${lane}_* [$bterm getName]] ? [lindex [pin_place [$bterm getName]] 2] : [continue]}
    }]]
    if {abs([lindex [pin_place lclk_$lane] 2] - ([lindex $ys 0] + [lindex $ys end]) / 2) > $pin_pitch} {
        lappend misplaced "lclk_$lane off the middle of its group"
    }
}
check [expr {![llength $misplaced]}] "pins on their interface's side and band" $misplaced

# nothing of the block above the top routing layer; the reserved M7 tracks obstructed and bare
set top_level [[[ord::get_db_tech] findLayer $plan_top_layer] getRoutingLevel]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set above 0
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > $top_level} { incr above }
            if {$layer eq $reserved} { lappend shapes [list [$box xMin] [$box xMax]] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $reserved} { lappend shapes [list [$box xMin] [$box xMax]] }
        }
    }
}
check [expr {$above == 0}] "$above supply shapes above $plan_top_layer"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box dy] >= [[$block getDieArea] dy]} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set half [expr {[$reserved getWidth] / 2}]
set open 0
set touched 0
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
    if {($index - $reserved_track_first) % $plan_reserved_every == 0} {
        if {![dict exists $obstructed $x]} { incr open }
        foreach shape $shapes {
            if {[lindex $shape 0] < $x + $half && [lindex $shape 1] > $x - $half} { incr touched }
        }
    }
    incr index
}
check [expr {$open == 0 && $touched == 0}] "reserved $reserved_layer tracks: $open without obstruction, $touched touched by block metal"

# scan chains: from each scan_in through SI and QN, and any lock-up latch, to its scan_out
if {$placed} {
    set domain_of {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { dict set domain_of [$inst getName] [scan_domain $inst] }
    }

    # Loads of a net past any buffers and the inverter pairs of repair, as {port NAME} or
    # {pin INSTANCE PIN}.
    proc loads_through_buffers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend found [list pin [$inst getName] [[$iterm getMTerm] getName]]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet]] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        return $found
    }

    proc is_latch {name} { regexp {^D[HL]Lx} [[[[ord::get_db_block] findInst $name] getMaster] getName] }

    # A chain may go from falling to rising edge on one clock as it is, but it never goes from rising
    # to falling, and it leaves a clock only through a lock-up latch on that clock, of the kind for
    # the edge that it leaves. Repair may resize a latch, so only its kind counts.
    set chained {}
    set problems {}
    set lengths {}
    set lockups 0
    for {set index 0} {$index < $plan_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        set latch ""
        set segments {}
        while {1} {
            set next [lmap load [loads_through_buffers $net] {
                expr {([lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]]) || [lindex $load 2] eq "SI"
                    || ([lindex $load 2] eq "D" && [is_latch [lindex $load 1]]) ? $load : [continue]}
            }]
            if {[llength $next] != 1} {
                lappend problems "chain $index breaks or branches after [expr {$last eq "" ? "scan_in" : $last}]"
                break
            }
            lassign [lindex $next 0] kind name
            if {$kind eq "port"} {
                if {$name ne "scan_out\[$index\]"} { lappend problems "chain $index ends on $name" }
                break
            }
            if {[is_latch $name]} {
                if {$latch ne ""} { lappend problems "chain $index passes $latch and $name in a row" }
                set latch $name
                incr lockups
                set net [[[$block findInst $name] findITerm Q] getNet]
                continue
            }
            set domain [dict get $domain_of $name]
            if {$last ne ""} {
                lassign [dict get $domain_of $last] last_clock last_edge
                lassign $domain clock edge
                if {$last_edge eq "rise" && $edge eq "fall"} {
                    lappend problems "chain $index goes from rising-edge $last to falling-edge $name"
                }
                if {$last_clock ne $clock && $latch eq ""} {
                    lappend problems "chain $index goes from $last_clock to $clock at $name without a lock-up latch"
                }
                if {$latch ne ""} {
                    set latch_clocks [lmap clock [get_property [get_pins $latch/CLK] clocks] { get_name $clock }]
                    set kind [[[$block findInst $latch] getMaster] getName]
                    set wanted [regsub {x.*} [dict get $scan_lockup_cells $last_edge] {}]
                    if {$latch_clocks ne [list $last_clock] || [regsub {x.*} $kind {}] ne $wanted} {
                        lappend problems "chain $index: lock-up $latch is a $kind on $latch_clocks after $last_edge-edge $last_clock"
                    }
                }
            }
            if {$last eq "" || [dict get $domain_of $last] ne $domain} { lappend segments "[join $domain " "]" }
            set latch ""
            set last $name
            dict set chained $last 1
            incr length
            set net [[[$block findInst $last] findITerm QN] getNet]
        }
        if {$last ne "" && [is_first_stage [$block findInst $last] $domain_of]} { lappend problems "chain $index ends on a first stage" }
        lappend lengths $length
        puts [format "note  chain %2d: %5d flops on %s" $index $length [join $segments ", "]]
    }
    set loose [expr {[dict size $domain_of] - [dict size $chained]}]
    check [expr {![llength $problems] && $loose == 0}] \
        "$plan_chains chains through $lockups lock-up latches, edges and clocks in order; $loose scan flops outside them" $problems

    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $plan_chains}]
    set longest [tcl::mathfunc::max {*}$lengths]
    check [expr {$longest <= (1 + $plan_chain_balance) * $mean}] \
        [format "longest chain %d flops, %.1f%% over the mean of %.1f" $longest [expr {100 * ($longest / $mean - 1)}] $mean]
}

puts "check_floorplan: [expr {$failures ? "$failures targets missed" : "all targets met"}] in $::env(CHECK_DEF)"
exit [expr {$failures ? 1 : 0}]
