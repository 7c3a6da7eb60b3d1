# Detailed route on M1 to M7, from the global route's guides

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
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
read_shift_mode

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# routing
file mkdir $build_dir/reports
route_and_repair $build_dir/reports/route_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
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
