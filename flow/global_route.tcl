# Global route: layer adjustments, the congestion map, repair on routed estimates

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
read_db $build_dir/cts.odb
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

# The clock trunk keeps its rule and its layers.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_rule} { lappend trunk [$net getName] }
}
route_on_layers $clock_trunk_layers $trunk
puts "global_route: [llength $trunk] trunk nets on $clock_trunk_layers"

# The route stops on overflow, so that detailed routing never starts from one.
file mkdir $build_dir/reports
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Edges that the route left over their adjusted capacity, though with tracks free under it; the
# router stops on any edge that has none.
proc congestion_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
puts "global_route: [congestion_markers $build_dir/reports/congestion.rpt] gcell edges over the adjusted capacity"

estimate_parasitics -global_routing
puts "global_route: before repair"
report_corners

# repair at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
puts "global_route: [congestion_markers $build_dir/reports/congestion_repaired.rpt] gcell edges over the adjusted capacity after repair"

estimate_parasitics -global_routing
puts "global_route: after repair"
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

write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def
write_guides $build_dir/global_route.guide
