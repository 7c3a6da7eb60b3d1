# Detailed placement and the placed checkpoint

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/scan_stitch.odb
read_sdc $func_sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Scan enable and scan mode are held by case analysis in the functional mode, which would leave
# their nets unbuffered; the repair sees them free, so scan enable gets its tree, and the mode's
# values come back after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# placed cells and the SLVT share, which the specification holds to 35% of them
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: %d cells placed, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
