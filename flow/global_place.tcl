# Global placement before the scan chains are stitched

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [stage_input global_place scan_swap]
read_sdc $func_sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Half density in front of each macro's pins while the cells spread, so that the hold buffers of
# its inputs find room later; detailed placement needs no such screen, and they go afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set screens {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set room [expr {round($pin_room * $dbu)}]
    switch [dict get $macro_pin_faces [[$inst getMaster] getName]] {
        W { set x1 [expr {[$box xMin] - $halo}]; set x0 [expr {$x1 - $room}] }
        E { set x0 [expr {[$box xMax] + $halo}]; set x1 [expr {$x0 + $room}] }
    }
    set screen [odb::dbBlockage_create $block [expr {max($x0, [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
        [expr {min($x1, [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]]
    $screen setMaxDensity 50
    lappend screens $screen
}

global_placement -timing_driven -routability_driven -density $place_density

foreach screen $screens {
    odb::dbBlockage_destroy $screen
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
