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

# Cells a size smaller, or LVT in place of SLVT, wherever the worst path through a cell keeps more
# setup slack than the recovery threshold at the slow corner. Registers, the clock network, ties,
# the spares and the lane capture chains stay as they are. A cell that ends on a path under the
# kept margin goes back to its old master.
proc cell_family {master} {
    if {[regexp {^(.*?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|SL)$} $master -> family drive fraction fast flavor]} {
        return [list $family $flavor]
    }
    return {}
}

proc allowed_master {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

# masters of each family and flavor, smallest first
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set key [cell_family $name]
        if {![llength $key] || ![allowed_master $name]} continue
        dict lappend families $key [list [expr {[$master getWidth] * [$master getHeight]}] $name $master]
    }
}
dict for {key members} $families { dict set families $key [lsort -integer -index 0 $members] }

proc pin_names {master} { lsort [lmap mterm [$master getMTerms] { $mterm getName }] }

# the next cell down: the LVT twin of an SLVT cell, else the LVT cell of the next smaller area
proc smaller_master {master} {
    global families
    lassign [cell_family [$master getName]] family flavor
    set pins [pin_names $master]
    if {$flavor eq "SL"} {
        set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$master getName]]
        foreach member [expr {[dict exists $families [list $family L]] ? [dict get $families [list $family L]] : {}}] {
            if {[lindex $member 1] eq $twin && [pin_names [lindex $member 2]] eq $pins} { return [lindex $member 2] }
        }
        return ""
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set best ""
    foreach member [expr {[dict exists $families [list $family L]] ? [dict get $families [list $family L]] : {}}] {
        lassign $member member_area name candidate
        if {$member_area >= $area || [pin_names $candidate] ne $pins} continue
        set best $candidate
    }
    return $best
}

proc recoverable {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$inst getPlacementStatus] ni {PLACED}} { return 0 }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAPCELL)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc output_slack {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} { return "" }
        return [get_property $pin slack_max]
    }
    return ""
}

global_route -start_incremental
set swapped {}
foreach inst [$block getInsts] {
    if {![recoverable $inst]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack eq "INF" || $slack < $power_recovery_slack} continue
    set smaller [smaller_master [$inst getMaster]]
    if {$smaller eq ""} continue
    dict set swapped [$inst getName] [$inst getMaster]
    $inst swapMaster $smaller
}
puts "power_recovery: [dict size $swapped] cells a size down or to LVT, where their slack exceeded $power_recovery_slack ps"

# back where a path went under the kept margin, worst paths first
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $power_setup_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    set restored 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property [get_property $point pin] instance]]
            foreach candidate [list $name [regsub -all {([\[\]])} $name {\\\1}]] {
                if {![dict exists $swapped $candidate]} continue
                [$block findInst $candidate] swapMaster [dict get $swapped $candidate]
                dict unset swapped $candidate
                incr restored
            }
        }
    }
    puts "power_recovery: round $round took $restored cells back"
    if {!$restored} break
}
puts "power_recovery: [dict size $swapped] cells kept smaller"
report_worst_slack -max

# Hold buffers that the earlier rounds put in on estimated wires come out where the hold slack
# through each, less its own delay at the fast corner, where hold binds, stays above the margin in
# both modes. Those with the most slack go first, and each is judged again after the
# removals before it.
if {$hold_recovery_margin ne ""} {
    proc hold_room {name} {
        set input [get_pins -quiet $name/A]
        set output [get_pins -quiet $name/Y]
        if {[llength $input] != 1 || [llength $output] != 1} { return "" }
        set delay 0.0
        foreach edge {rise fall} {
            set from [get_property $input arrival_min_$edge]
            set to [get_property $output arrival_min_$edge]
            if {$from eq "" || $to eq "" || $from eq "INF" || $to eq "INF" || $from eq "-INF" || $to eq "-INF"} { return "" }
            set delay [expr {max($delay, $to - $from)}]
        }
        set room ""
        foreach mode {func shift} {
            set_mode $mode
            set slack [get_property $output slack_min]
            if {$slack eq "" || $slack eq "INF"} { set slack 1e9 }
            set left [expr {$slack - $delay}]
            if {$room eq "" || $left < $room} { set room $left }
        }
        set_mode func
        return $room
    }
    # A buffer in a lane's capture region is held by the region, and the resizer refuses to remove it.
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]] || [$inst isDoNotTouch] || [$inst getRegion] ne "NULL"} continue
        set room [hold_room [$inst getName]]
        if {$room ne "" && $room >= $hold_recovery_margin} { lappend candidates [list $room [$inst getName]] }
    }
    set removed 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set name [lindex $candidate 1]
        if {[$block findInst $name] eq "NULL"} continue
        set room [hold_room $name]
        if {$room eq "" || $room < $hold_recovery_margin} continue
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} continue
        remove_buffers $cell
        incr removed
    }
    puts "power_recovery: $removed hold buffers out of [llength $candidates] with room, at a margin of $hold_recovery_margin ps"
}

# The few paths still under the kept margin go back to it, and hold is mended to the ECO round's
# margin in both modes, since smaller cells can shorten a path too.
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
