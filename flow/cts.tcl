# Clock trees: core_clk from a root at the core's center, axi_clk matched to it, lane trees in their bands

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [lrange $slow_libs 0 end-[llength $macro_libs]] {
    read_liberty -corner slow $lib
}
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] {
    read_liberty -corner fast $lib
}
# The SRAMs have one typical view, which serves both corners.
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
set_mode func
read_sdc $func_sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]}
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins leave their nets while the trees are built. The builder would otherwise give the
# macros a tree of their own and clock them apart from their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [pin_of $iterm]]} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins wait for the register trees"

# The root muxes of axi_clk and the lane clocks pass core_clk only in test. Their core_clk inputs
# leave the net too, or the builder hangs those trees under core_clk's and gives them its insertion.
# The muxes keep their cells: the builder would copy them and move them to SLVT.
set port_net [[$block findBTerm core_clk] getNet]
set muxes {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst] || ![$iterm isInputSignal]} continue
    set other ""
    foreach input [$inst getITerms] {
        if {$input ne $iterm && [$input isInputSignal] && [sta::is_clock [pin_of $input]]} { set other $input }
    }
    if {$other eq ""} continue
    lappend muxes [list $iterm $other]
}
foreach mux $muxes {
    lassign $mux test_input functional_input
    $test_input disconnect
    [$test_input getInst] setDoNotTouch 1
}
puts "cts: [llength $muxes] clock muxes wait with their core_clk input open"

# A lane tree must stay in its lane's band of the west edge, so the lane's registers that global
# placement drew toward the core logic come back inside the band, at the same x. They hold the
# lane's control and its crossings, which are bounded by set_max_delay and have room for it.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / [llength $lanes]}]
set margin [expr {round($lane_band_margin * $dbu)}]
foreach mux $muxes {
    set lane [lane_of_clock_pin [lindex $mux 1]]
    if {$lane eq ""} continue
    set low [expr {round([$core yMin] + [lsearch $lanes $lane] * $band_height) + $margin}]
    set high [expr {round([$core yMin] + ([lsearch $lanes $lane] + 1) * $band_height) - $margin}]
    set moved 0
    foreach iterm [[[[[lindex $mux 0] getInst] findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_register $inst] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} continue
        $inst setLocation [$box xMin] [expr {min(max([$box yMin], $low), $high - [$box dy])}]
        incr moved
    }
    puts "cts: lane $lane brings $moved registers back into its band"
}

# core_clk root: the largest clock buffer at the core's center, or east of the macro island
# there, driving everything that the port drove.
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set keep_out [expr {round(($macro_halo + $pin_room) * $dbu)}]
set clear 0
while {!$clear} {
    set clear 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$root_x >= [$box xMin] - $keep_out && $root_x <= [$box xMax] + $keep_out &&
            $root_y >= [$box yMin] - $keep_out && $root_y <= [$box yMax] + $keep_out} {
            set root_x [expr {[$box xMax] + $keep_out + 1}]
            set clear 0
        }
    }
}
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [find_master $clock_root_buffer] core_clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
puts [format "cts: core_clk root at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
detailed_placement

# trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    -apply_ndr none {*}[clock_tree_bound $core_skew_target]

# The builder's first buffer on core_clk may be drawn toward its loads, which leaves a long wire on
# the port itself for the chip to drive and for the timing model to lump into the pin. Where the
# variant asks, it stands at the core's edge beside the pin.
if {$clock_port_buffer_at_pin} {
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set x [expr {min(max($pin_x - [$box dx] / 2, [$core xMin]), [$core xMax] - [$box dx])}]
        set y [expr {min(max($pin_y - [$box dy] / 2, [$core yMin]), [$core yMax] - [$box dy])}]
        $inst setLocation $x $y
        puts [format "cts: %s beside the core_clk pin at %.1f %.1f um" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    detailed_placement
}

# Nets of the tree from a net down, through buffers but not through gates or muxes.
proc tree_nets {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            }
        }
    }
    return $found
}

proc distance {iterm inst} {
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [center $inst] x y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

# Arrival of a clock's rising edge at a pin, midway between early and late, as the means are.
proc clock_arrival {iterm clock} {
    set arrival ""
    dict for {key value} [pin_arrivals [pin_of $iterm] slow] {
        if {$key eq [list $clock rise rise]} { set arrival [expr {([lindex $value 0] + [lindex $value 1]) / 2}] }
    }
    return $arrival
}

# Nets of a clock's tree from a net down, each with the arrival at its driver.
proc timed_tree_nets {net clock} {
    set timed {}
    foreach tree_net [tree_nets $net] {
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [clock_arrival $driver $clock]
        if {$arrival ne ""} { lappend timed [list $tree_net $arrival] }
    }
    return $timed
}

# The clock that a mux passes in function, and its arrival at the mux's functional input.
proc functional_clock {functional_input} {
    dict for {key value} [pin_arrivals [pin_of $functional_input] slow] {
        lassign $key clock edge transition
        if {$edge eq "rise" && $transition eq "rise"} { return [list $clock [expr {([lindex $value 0] + [lindex $value 1]) / 2}]] }
    }
    error "no clock reaches [[$functional_input getInst] getName]"
}

# A mux's test input joins the core_clk tree through a buffer of its own, fed from the tree net
# whose arrival brings the pin nearest the wanted time; a net costs its error in time plus a little
# for each micron between its driver and the pin. The buffer stands at that driver, so that the
# tree carries no long branch, and a second pick corrects the first by the buffer's and the wire's
# delay.
proc hang_on_tree {iterm name target clock nets} {
    global block tap_buffer tap_ps_per_um dbu
    set buffer [odb::dbInst_create $block [find_master $tap_buffer] $name]
    set buffer_net [odb::dbNet_create $block ${name}_out]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    set aim $target
    foreach pass {1 2} {
        set best ""
        foreach candidate $nets {
            lassign $candidate net arrival
            set cost [expr {abs($arrival - $aim) + $tap_ps_per_um * [distance $iterm [[$net getFirstOutput] getInst]] / $dbu}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
        }
        set net [lindex $best 1]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        lassign [center [[$net getFirstOutput] getInst]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set reached [clock_arrival $iterm $clock]
        set aim [expr {$aim - ($reached - $target)}]
    }
    puts [format "cts: %s/%s through %s on %s, %s at %.1f ps against %.1f ps wanted" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$net getName] $clock $reached $target]
}

# An SRAM clock pin joins its tree through a buffer beside it, since its 25 fF at the end of a long
# wire, or on a leaf shared with registers, would cost tens of ps. That buffer takes a second one
# at the driver of a tree net higher up, since a long branch on that net would delay every register
# below it, or, on a tree that binds no skew, hangs on a net that passes within the given reach.
# Of the nets within reach, or of all where none is, the pin takes the one that brings it nearest
# the wanted time, as timed with each in turn, and whose early arrival at the pin is no earlier
# than the given bound.
proc schedule_clock_pin {iterm name target earliest stub_reach clock nets} {
    global block tap_buffer tap_reach dbu tap_pad_cell tap_pad_tolerance
    set leaf [odb::dbInst_create $block [find_master $tap_buffer] $name]
    set leaf_net [odb::dbNet_create $block ${name}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    lassign [$iterm getAvgXY] - x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set feed [odb::dbInst_create $block [find_master $tap_buffer] ${name}_feed]
    set feed_net [odb::dbNet_create $block ${name}_feed_out]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $feed setPlacementStatus PLACED
    set leaf_input [$leaf findITerm A]
    set feed_input [$feed findITerm A]
    set reach [expr {$tap_reach * $dbu}]
    set best ""
    foreach candidate [concat $nets [list {}] $nets] {
        if {$candidate eq ""} {
            if {$best ne ""} break
            set reach 1e12
            continue
        }
        lassign $candidate net arrival
        if {$arrival > $target} continue
        set driver [[$net getFirstOutput] getInst]
        set ways {}
        if {[tcl::mathfunc::min {*}[lmap other [$net getITerms] { distance $iterm [$other getInst] }]] <= $stub_reach * $dbu} {
            lappend ways direct
        }
        if {[distance $iterm $driver] <= $reach} { lappend ways feed }
        foreach way $ways {
            foreach input [list $leaf_input $feed_input] {
                if {[$input getNet] ne "NULL"} { $input disconnect }
            }
            if {$way eq "direct"} {
                $leaf_input connect $net
            } else {
                $feed_input connect $net
                $leaf_input connect $feed_net
                $feed setLocation {*}[center $driver]
            }
            estimate_parasitics -placement
            lassign [dict get [pin_arrivals [pin_of $iterm] slow] [list $clock rise rise]] early late
            set reached [expr {($early + $late) / 2}]
            set early_fault [expr {$early < $earliest}]
            set error [expr {abs($reached - $target)}]
            # With delay cells to come, a pin that arrives early can still be brought to its time
            # and bound, and one that arrives late cannot: the nearest arrival from below wins.
            if {$tap_pad_cell ne ""} {
                set early_fault [expr {$reached > $target + $tap_pad_tolerance}]
                puts [format "cts:   %s on %s (%s) from %.1f ps: %.1f early, %.1f late" $name [$net getName] $way $arrival $early $late]
            }
            if {$best eq "" || $early_fault < [lindex $best 0] || ($early_fault == [lindex $best 0] && $error < [lindex $best 1])} {
                set best [list $early_fault $error $reached $net $way]
            }
        }
    }
    if {$best eq ""} { error "no $clock net within reach of [[$iterm getInst] getName]" }
    lassign $best - - reached net way
    foreach input [list $leaf_input $feed_input] {
        if {[$input getNet] ne "NULL"} { $input disconnect }
    }
    if {$way eq "direct"} {
        $leaf_input connect $net
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
    } else {
        $feed_input connect $net
        $leaf_input connect $feed_net
        $feed setLocation {*}[center [[$net getFirstOutput] getInst]]
    }
    set padded [pad_clock_pin $iterm $name $leaf $target $earliest $clock]
    if {$padded ne ""} { set reached $padded }
    puts [format "cts: %s/%s through %s on %s (%s), %s at %.1f ps against %.1f ps wanted" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$net getName] $way $clock $reached $target]
}

# Delay cells just ahead of the leaf buffer while the pin arrives more than tap_pad_tolerance ps
# before its wanted time, or its early arrival before the given bound, and another would not
# overshoot the time by more than it makes up; none where tap_pad_cell is empty (release 1.0's
# trees). Returns the arrival reached (midway between early and late), or the empty string.
proc pad_clock_pin {iterm name leaf target earliest clock} {
    global block tap_pad_cell tap_pad_tolerance tap_pads_max
    if {$tap_pad_cell eq ""} { return "" }
    lassign [dict get [pin_arrivals [pin_of $iterm] slow] [list $clock rise rise]] early late
    set reached [expr {($early + $late) / 2}]
    for {set n 0} {$n < $tap_pads_max && ($reached < $target - $tap_pad_tolerance || $early < $earliest)} {incr n} {
        set input [$leaf findITerm A]
        set net [$input getNet]
        set pad [odb::dbInst_create $block [find_master $tap_pad_cell] ${name}_pad_$n]
        set output [odb::dbNet_create $block ${name}_pad_${n}_out]
        $output setSigType CLOCK
        [$pad findITerm A] connect $net
        $input disconnect
        $input connect $output
        [$pad findITerm Y] connect $output
        $pad setLocation {*}[center $leaf]
        $pad setPlacementStatus PLACED
        estimate_parasitics -placement
        lassign [dict get [pin_arrivals [pin_of $iterm] slow] [list $clock rise rise]] now_early now_late
        set now [expr {($now_early + $now_late) / 2}]
        if {$early >= $earliest && $now - $target > $target - $reached} {
            $input disconnect
            $input connect $net
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        set reached $now
        set early $now_early
    }
    return $reached
}

# Branches that launch into the banks are built to a set time, not left to the builder: each leaf
# net that clocks a register of bank_launch_registers (patterns of instance names) takes delay
# cells ahead of its leaf buffer while its latest register stays within tap_pad_tolerance ps of
# the latest register of the tree, so that the skew does not grow. Those
# registers then come after their banks' clocks, which are scheduled below against the latest
# register. None where the list is empty.
proc latest_late {pins} {
    set latest ""
    foreach pin $pins {
        dict for {key value} [pin_arrivals $pin slow] {
            lassign $key source - transition
            if {$source ne "core_clk" || $transition ne "rise"} continue
            if {$latest eq "" || [lindex $value 1] > $latest} { set latest [lindex $value 1] }
        }
    }
    return $latest
}

proc is_bank_launch {inst} {
    global bank_launch_registers
    foreach pattern $bank_launch_registers {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

if {[llength $bank_launch_registers]} {
    estimate_parasitics -placement
    set launch_leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set pins {}
        set launching 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
            lappend pins [pin_of $iterm]
            if {[is_bank_launch [$iterm getInst]]} { incr launching }
        }
        if {$launching} { lappend launch_leaves [list [$driver getInst] $pins $launching] }
    }
    if {![llength $launch_leaves]} { error "no leaf clocks a register of bank_launch_registers" }
    lassign [report_clock_sinks core_clk slow] - - tree_latest
    set padded_leaves 0
    set pads_in_all 0
    set shortest ""
    foreach leaf_entry $launch_leaves {
        lassign $leaf_entry leaf pins launching
        set input [$leaf findITerm A]
        set after [latest_late $pins]
        set pads 0
        while {$after < $tree_latest - $tap_pad_tolerance && $pads < $tap_pads_max} {
            set net [$input getNet]
            set name [regsub -all {\W+} [$leaf getName] _]_launch_pad_$pads
            set pad [odb::dbInst_create $block [find_master $tap_pad_cell] $name]
            set pad_net [odb::dbNet_create $block ${name}_out]
            $pad_net setSigType CLOCK
            [$pad findITerm A] connect $net
            $input disconnect
            $input connect $pad_net
            [$pad findITerm Y] connect $pad_net
            $pad setLocation {*}[center $leaf]
            $pad setPlacementStatus PLACED
            estimate_parasitics -placement
            set now [latest_late $pins]
            if {$now > $tree_latest + $tap_pad_tolerance} {
                $input disconnect
                $input connect $net
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $pad_net
                estimate_parasitics -placement
                break
            }
            incr pads
            set after $now
        }
        if {$pads} { incr padded_leaves }
        incr pads_in_all $pads
        if {$shortest eq "" || $after < $shortest} { set shortest $after }
    }
    puts [format "cts: %d leaves clock bank launch registers, %d of them take %d delay cells; their registers' latest arrival %.1f ps at the earliest, the tree's latest %.1f ps" \
        [llength $launch_leaves] $padded_leaves $pads_in_all $shortest $tree_latest]
    detailed_placement
}

estimate_parasitics -placement
lassign [report_clock_sinks core_clk slow] - core_mean core_latest
set core_nets [timed_tree_nets $port_net core_clk]

# SRAM clock pins run ahead of their registers. Every SRAM input asks for 50 ps of hold, which a
# register launching on the same edge cannot give, while the SRAM inputs' setup and the reads have
# hundreds of ps to spare. On core_clk none may arrive more than macro_skew_room before the latest
# register, since the macros count in its skew, and none hangs on a tree net directly.
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    set name [regsub -all {\W+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]_leaf
    set root [$block findNet $net_name]
    if {$net_name eq [$port_net getName]} {
        set clock core_clk
        set mean $core_mean
        set earliest [expr {$core_latest - $macro_skew_room}]
        set stub_reach 0
        set nets $core_nets
    } else {
        set clock [lindex [functional_clock [$root getFirstOutput]] 0]
        lassign [report_clock_sinks $clock slow] - mean -
        set earliest 0
        set stub_reach $tap_stub_reach
        set nets [timed_tree_nets $root $clock]
    }
    schedule_clock_pin $iterm $name [expr {$mean - $macro_clock_advance}] $earliest $stub_reach $clock $nets
}
estimate_parasitics -placement

foreach mux $muxes {
    [[lindex $mux 0] getInst] setDoNotTouch 0
}

# axi_clk: buffers ahead of its mux until its registers' mean insertion meets core_clk's, so that
# the synchronous boundary sees no skew but the trees' own.
set axi_mux ""
foreach mux $muxes {
    if {[lindex [functional_clock [lindex $mux 1]] 0] eq "axi_clk"} { set axi_mux $mux }
}
if {$axi_mux eq ""} { error "no clock mux takes axi_clk" }
set functional_input [lindex $axi_mux 1]
set mux_inst [$functional_input getInst]
lassign [center $mux_inst] mux_x mux_y
set delay_cells 0
while {1} {
    lassign [report_clock_sinks axi_clk slow] - axi_mean -
    if {$core_mean - $axi_mean < $axi_match_tolerance} break
    if {$delay_cells == $axi_delay_cells_max} { error "axi_clk stays [expr {$core_mean - $axi_mean}] ps ahead of core_clk" }
    set delay [odb::dbInst_create $block [find_master $axi_delay_cell] axi_clk_delay_$delay_cells]
    set delay_net [odb::dbNet_create $block axi_clk_delay_${delay_cells}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [$functional_input getNet]
    $functional_input disconnect
    $functional_input connect $delay_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $mux_x $mux_y
    $delay setPlacementStatus PLACED
    incr delay_cells
    estimate_parasitics -placement
}
puts [format "cts: %d delay cells ahead of the axi_clk mux; mean insertion %.1f ps against core_clk's %.1f" \
    $delay_cells $axi_mean $core_mean]

# In test every register shifts on core_clk through the muxes. Each mux's core_clk input joins
# the tree at the time that puts the mux's registers level with the core registers.
foreach mux $muxes {
    lassign $mux test_input functional_input
    lassign [functional_clock $functional_input] clock arrival
    lassign [report_clock_sinks $clock slow] - mean -
    set name [regsub -all {\W+} [[$test_input getInst] getName] _]_test_clock
    hang_on_tree $test_input $name [expr {$core_mean - ($mean - $arrival)}] core_clk $core_nets
    [$test_input getInst] setDoNotTouch 1
}
detailed_placement
global_connect

# Trunk: every clock net that drives no register, on M5 and M6 at twice the spacing. The kit's
# width table has no double width there (M5 goes from 0.024 to 0.12 um), so the width stays.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] *1
    lappend spacings [$layer getName] [expr {[$layer getName] in {M5 M6} ? "*2" : "*1"}]
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr registers }
    }
    if {$registers} continue
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    lappend trunk [$net getName]
}
route_on_layers $clock_trunk_layers $trunk
puts "cts: [llength $trunk] trunk nets on $clock_trunk_layers with $clock_trunk_rule"

# lane trees against their bands
foreach mux $muxes {
    set clock [lindex [functional_clock [lindex $mux 1]] 0]
    if {![regexp {^lclk_(\w+)$} $clock -> lane]} continue
    set low [expr {[$core yMin] + [lsearch $lanes $lane] * $band_height}]
    set high [expr {$low + $band_height}]
    set ys {}
    foreach net [tree_nets [[[[lindex $mux 0] getInst] findITerm Y] getNet]] {
        lappend ys [lindex [center [[$net getFirstOutput] getInst]] 1]
    }
    set outside [llength [lmap y $ys { if {$y >= $low && $y <= $high} continue; set y }]]
    puts [format "cts: lane %s tree, %d cells from %.1f to %.1f um, band %.1f to %.1f um, %d outside" $lane [llength $ys] \
        [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}] \
        [expr {$low / $dbu}] [expr {$high / $dbu}] $outside]
}

# Lane data: every capture flop of a lane gets the same chain of buffers ahead of its data pin, so
# that data from the pins tracks the lane clock through its mux and tree. The chain grows until the
# lane's least setup and hold slacks are even; it and the flops are then left alone by repair.
proc lane_slacks {lane} {
    set setup {}
    set hold {}
    foreach inst [capture_flops [ord::get_db_block] $lane] {
        set pin [get_pins [$inst getName]/D]
        lappend setup [get_property $pin slack_max]
        lappend hold [get_property $pin slack_min]
    }
    list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}

proc add_lane_stage {lane} {
    global block lane_delay_cell lane_stages
    dict incr lane_stages $lane
    set stage [dict get $lane_stages $lane]
    set groups {}
    foreach inst [capture_flops $block $lane] {
        set data [$inst findITerm D]
        dict lappend groups [[$data getNet] getName] $data
    }
    set index 0
    dict for {net_name pins} $groups {
        set name lane_${lane}_match_${stage}_$index
        set buffer [odb::dbInst_create $block [find_master $lane_delay_cell] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
            lassign [center [$pin getInst]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $pins]}]
            set y [expr {$y + $pin_y / [llength $pins]}]
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set region [[[lindex $pins 0] getInst] getRegion]
        if {$region ne "NULL"} { $region addInst $buffer }
        incr index
    }
    estimate_parasitics -placement
}

set lane_stages {}
foreach lane $lanes {
    dict set lane_stages $lane 0
    lassign [lane_slacks $lane] setup hold
    set step 0
    while {$setup - $hold > $step && [dict get $lane_stages $lane] < $lane_delay_stages_max} {
        add_lane_stage $lane
        lassign [lane_slacks $lane] new_setup new_hold
        set step [expr {$setup - $new_setup}]
        set setup $new_setup
        set hold $new_hold
    }
    puts [format "cts: lane %s takes %d buffers ahead of each capture flop; least setup %.1f ps, hold %.1f ps" \
        $lane [dict get $lane_stages $lane] $setup $hold]
}

# Port budgets follow the tree from here on, in both modes.
set ::clock_tree_built 1
read_sdc $func_sdc
read_shift_mode
estimate_parasitics -placement

# In shift mode the capture flops take core_clk through the lane's mux, and their data counts from
# core_clk's mean arrival. Where that leaves their hold short, the lane's chain grows further.
foreach lane $lanes {
    lassign [lane_slacks $lane] setup hold
    while {$hold < $hold_margin && [dict get $lane_stages $lane] < $lane_delay_stages_max} {
        add_lane_stage $lane
        lassign [lane_slacks $lane] setup hold
        puts [format "cts: lane %s takes one more buffer for shift mode; least setup %.1f ps, hold %.1f ps" $lane $setup $hold]
    }
}

foreach lane $lanes {
    foreach inst [capture_flops $block $lane] {
        $inst setDoNotTouch 1
        set net [[$inst findITerm D] getNet]
        while {1} {
            $net setDoNotTouch 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            [$driver getInst] setDoNotTouch 1
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
detailed_placement
global_connect
estimate_parasitics -placement

puts "cts: the trees as built"
foreach clock {core_clk axi_clk lclk_xi lclk_xq lclk_yi lclk_yq} {
    report_clock_sinks $clock slow
}
report_corners

# scan order against the trees as built
source [file join [file dirname [info script]] scan_order.tcl]

# trees without repair, for the hold report by endpoint class
write_db $build_dir/cts_trees.odb

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps to the margin: padding the ends that already meet it cost about a thousand
# buffers a stage, and the margins already hold what the later stages and sign-off need.
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
foreach clock {core_clk axi_clk lclk_xi lclk_xq lclk_yi lclk_yq} {
    report_clock_sinks $clock slow
}
foreach lane $lanes {
    foreach scene {slow fast} {
        report_lane_capture $lane $scene
    }
}
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
