# Clock trees: core_clk from a root at the core's center, axi_clk in the north, lane trees in their bands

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

# SRAM clock pins leave their nets while the trees are built. The builder would otherwise give the
# macros a tree of their own and clock them far from their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins wait for the register trees"

# core_clk root: the largest clock buffer at the core's center, or east of the macro island
# there, driving everything that the port drove.
set core [$block getCoreArea]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clear 0
while {!$clear} {
    set clear 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + $pin_room) * $dbu)}]
        if {$root_x >= [$box xMin] - $halo && $root_x <= [$box xMax] + $halo &&
            $root_y >= [$box yMin] - $halo && $root_y <= [$box yMax] + $halo} {
            set root_x [expr {[$box xMax] + $halo + 1}]
            set clear 0
        }
    }
}
set port_net [[$block findBTerm core_clk] getNet]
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

# Nets of the tree below a net, through buffers but not through gates or muxes, that drive registers.
proc register_leaves {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set leaf 1
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                }
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc driver_center {net} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins join the leaf of their own register tree whose driver stands nearest.
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    set leaves [register_leaves [$block findNet $net_name]]
    if {![llength $leaves]} { error "no register leaf below $net_name for [[$iterm getInst] getName]" }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [driver_center $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# trunk: every clock net that drives no register, double width and spacing on M5 and M6
create_ndr -name $clock_trunk_rule -width [list M5:M6 *2] -spacing [list M5:M6 *2]
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr sinks }
    }
    if {$sinks} continue
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    lappend trunk [$net getName]
}
route_on_layers $clock_trunk_layers $trunk
puts "cts: [llength $trunk] trunk nets on $clock_trunk_layers with $clock_trunk_rule"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

puts "cts: the trees as built"
foreach clock {core_clk axi_clk lclk_xi lclk_xq lclk_yi lclk_yq} {
    report_clock_sinks $clock slow
}
report_corners

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
