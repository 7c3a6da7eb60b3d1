# Power recovery on the routed database after the ECO round: downsizing and threshold swaps by
# slack on extracted wires, then a local reroute of the nets whose cells changed (the layout
# variant's stage; release 1.0 has none)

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
read_db [stage_input power_recovery eco]
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
read_shift_mode

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, for every corner and mode
file mkdir $build_dir/reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/reports/power_before.spef
read_spef $build_dir/reports/power_before.spef
puts "power_recovery: before"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# What each net connects to, and where those cells stand: a net whose entry changes is rerouted.
set block [ord::get_db_block]
proc net_entry {net} {
    set entry {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    lsort $entry
}
set entries {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set entries [$net getName] [net_entry $net]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Power recovery: setup slack goes to smaller cells and to LVT in place of SLVT, and setup repair
# then brings the paths that went under the kept margin back to it. With its own margin under the
# design's slack the recovery took back each of its passes in the trials; at or above it, it kept
# them. The spares, the
# lane capture chains and the clock tree are do-not-touch or not data path, and stay. Hold is then
# mended to the ECO round's margin in both modes, since smaller cells can shorten a path too.
global_route -start_incremental
repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
repair_timing -setup -setup_margin $power_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
set_mode shift
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
set_mode func
repair_timing -setup -setup_margin $eco_setup_margin
report_design_area

# Cells that the repair left alone are locked while the new and resized ones find their sites.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ni {PLACED}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    # Repair can also take a net's wires when it tries a change and then takes it back.
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set unwired [expr {$pins > 1 && [$net getWire] eq "NULL"}]
    if {[dict exists $entries $name] && [dict get $entries $name] eq [net_entry $net] && !$unwired} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "power_recovery: $changed nets to route again"
global_route -end_incremental

if {$changed} {
    route_and_repair $build_dir/reports/power_recovery_drc.rpt
}
global_connect

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/power_recovery.odb
write_def $build_dir/power_recovery.def

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/reports/power_after.spef
read_spef $build_dir/reports/power_after.spef
puts "power_recovery: after"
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
