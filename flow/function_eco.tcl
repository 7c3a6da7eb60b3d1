# Functional ECO on the released routed database: the changed cones go in, every other cell stays
# where it is, and only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

set start_db $::env(ECO_START_DB)
set edits $::env(ECO_EDITS)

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
read_db $start_db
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

# What each net connects to, and where those cells stand: a net whose entry changes is rerouted.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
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
set start_cells [llength [$block getInsts]]

# the edits, by the database's own names
proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}
proc eco_cell {name master} {
    global block db new_cells
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set found [$db findMaster $master]
    if {$found eq "NULL"} { error "eco: no master $master" }
    lappend new_cells [odb::dbInst_create $block $found $name]
}
proc eco_connect {cell pin net_name} {
    global block
    set inst [$block findInst $cell]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco: no cell $cell or net $net_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc eco_remove {cell} {
    global block removed_cells
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco: no cell $cell to remove" }
    lappend removed_cells $cell
    odb::dbInst_destroy $inst
}

global_route -start_incremental
set new_cells {}
set removed_cells {}
source $edits
global_connect

# Nets left with no pins lose their wires with them.
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr emptied
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, $emptied nets emptied"

# Each new cell goes to the mean place of the pins it connects to, found twice so that cells that
# only meet other new cells follow them.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set targets {}
for {set round 0} {$round < 2} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $targets [$other_inst getName]]} {
                    lassign [dict get $targets [$other_inst getName]] x y
                } elseif {[$other_inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
                    lassign [pin_center $other] x y
                } else continue
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { error "eco: [$inst getName] connects to nothing placed" }
        dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# Each new cell takes the nearest run of fillers in the rows around its target that is wide enough,
# and only those fillers go. Every cell of the released layout is locked meanwhile, so that the
# legalizer can only confirm the new cells' sites.
proc filler_runs {x y reach_x reach_y} {
    global block
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} continue
        if {[$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} continue
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {row fillers} $rows {
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
                lappend runs [list $row $run]
                set run {}
            }
            lappend run $filler
        }
        if {[llength $run]} { lappend runs [list $row $run] }
    }
    return $runs
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_removed {}
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach reach {5 10 20 40} {
        foreach entry [filler_runs $x $y [expr {$reach * $units}] [expr {$reach * $units / 4}]] {
            lassign $entry row run
            set left [lindex $run 0 0]
            set right [lindex $run end 1]
            if {$right - $left < $width} continue
            set place [expr {min(max($x - $width / 2.0, $left), $right - $width)}]
            set place [expr {$left + int(round(($place - $left) / double($site_width))) * $site_width}]
            if {$place + $width > $right} { set place [expr {$place - $site_width}] }
            set distance [expr {abs($place + $width / 2.0 - $x) + abs($row + $height / 2.0 - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $place $row $run]
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} { error "eco: no room within 40 um of [$inst getName]" }
    lassign $best distance place row run
    set orientation [[lindex $run 0 2] getOrient]
    foreach filler $run {
        lassign $filler left right filler_inst
        if {$right <= $place || $left >= $place + $width} continue
        lappend fillers_removed [$filler_inst getName]
        odb::dbInst_destroy $filler_inst
    }
    $inst setOrient $orientation
    $inst setLocation $place $row
    $inst setPlacementStatus PLACED
    puts [format "eco: %s at %.3f %.3f um, %.1f um from its target" [$inst getName] \
        [expr {$place / double($units)}] [expr {$row / double($units)}] [expr {$distance / double($units)}]]
}
puts "eco: [llength $fillers_removed] fillers make room"

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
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
    if {[dict exists $entries $name] && [dict get $entries $name] eq [net_entry $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental
file mkdir $build_dir/reports
route_and_repair $build_dir/reports/eco_drc.rpt

# Fill the gaps left beside the new cells.
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v

# checks and timing of the patched layout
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
