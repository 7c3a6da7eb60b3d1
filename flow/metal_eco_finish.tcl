# The metal ECO's layout: the patched DEF with the changed nets' new wiring, checked and timed.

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
read_def $build_dir/metal_eco_spliced.def
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
read_shift_mode
source $platform_dir/setRC.tcl

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v

# checks and timing of the patched layout
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach clock {core_clk axi_clk lclk_xi lclk_xq lclk_yi lclk_yq} {
    report_clock_sinks $clock slow
    report_clock_sinks $clock fast
}
foreach lane $lanes {
    foreach scene {slow fast} {
        report_lane_capture $lane $scene
    }
}
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
