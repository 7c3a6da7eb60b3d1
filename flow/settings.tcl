# Flow settings, read by synthesis, the layout stages and the floorplan check

set design rumilly_pta
set root_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design"}]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# libraries
# LVT comes first, so flops, clock cells and ties take it; SLVT serves late logic only.
set flavors {L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $flavors { expr {"$platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"} }]
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { expr {"$platform_dir/lef/$master.lef"} }]
set macro_libs [lmap master $macro_masters { expr {"$platform_dir/lib/NLDM/$master.lib"} }]

proc corner_libs {corner} {
    global platform_dir flavors macro_libs
    set libs {}
    foreach flavor $flavors {
        set vt [dict get {L LVT SL SLVT R RVT} $flavor]
        foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
            lassign [split $group *] kind date
            lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}${vt}_${corner}_nldm${date}.lib*]
        }
    }
    concat $libs $macro_libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Cells no step may choose: the x1p and xp sizes crowd M1, DFFHQx4 and DFFLQx4 have no scan twin,
# and the SLVT flops, latches and clock cells would put SLVT on the clock network.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*_SL DFF*_SL DHL*_SL DLL*_SL ICG*_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set port_buffer_cell BUFx4_ASAP7_75t_L
set scan_buffer_cell BUFx4_ASAP7_75t_L

# constraints
set func_sdc $root_dir/constraints/func.sdc
set shift_sdc $root_dir/constraints/shift.sdc

# floorplan
set site asap7sc7p5t
set utilization 0.54
set aspect_ratio 2.0
set core_margin 1.08
# A variant that must keep an earlier release's outline gives its core width and height in um;
# otherwise the cells and the utilization size the core.
set core_size {}
set macro_halo 2.16
set lanes {xi xq yi yq}
set lane_strip_width 4.32
set lane_strip_height 21.6
set lane_buffer_offset 10.8
set pin_room 5.4
# Each macro's pins face the logic that uses it: the capture buffers their lane strip, the banks
# their engine, the pilot store the multiply logic, the peak store the peak search and record port.
set macro_pin_faces {fakeregfile_128x64 W fakeram7_64x256 W fakeram_256x64 W fakeram7_128x64 E}
set pin_pitch 0.48
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Every third M7 track belongs to the chip's buses overhead; the block leaves those free of metal.
# They are counted on the block's M7 grid from its first track at the die's west edge.
set reserved_layer M7
set reserved_track_every 3
set reserved_track_first 0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set clock_wire_layer M5

# power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# placement
set place_density 0.60
set tap_distance 25

# scan
# A chain that leaves one clock tree for another passes a lock-up latch clocked by the tree it
# leaves: low-transparent after rising-edge flops, high-transparent after falling-edge ones.
set scan_chain_count 16
set scan_balance 0.10
set scan_row_pitch 5.4
set scan_lockup_cells {rise DLLx1_ASAP7_75t_L fall DHLx1_ASAP7_75t_L}

# spare cells: none unless a layout variant asks for islands of them (flow/spares.tcl)
set spare_cells {}

# Each stage reads the checkpoint of the stage before it; a variant may put a stage of its own in
# between by naming it here, as stage_inputs {stage {stage before it}}.
set stage_inputs {}
proc stage_input {stage default} {
    global stage_inputs build_dir
    if {[dict exists $stage_inputs $stage]} { set default [dict get $stage_inputs $stage] }
    return $build_dir/$default.odb
}

# object queries shared by the stages and the check

# Input ports in the fan-in of an instance pin, through any cell, a few levels back.
proc ports_behind {iterm {depth 6}} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[ports_behind $input [expr {$depth - 1}]] }
        }
    }
    lsort -unique $found
}

# The lane whose clock port reaches this pin, or the empty string.
proc lane_of_clock_pin {iterm} {
    global lanes
    set found {}
    foreach port [ports_behind $iterm] {
        if {[regexp {^lclk_(\w+)$} $port -> lane] && $lane in $lanes} { lappend found $lane }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return ""
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Macros of one master reached forward from the given instances, with the number of cells on the
# shortest way, which passes through other macros too (one bank feeds the other).
proc macros_reached {sources master_name {depth 100000}} {
    set seen {}
    set frontier $sources
    set reached {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    set load_master [$load_inst getMaster]
                    if {[$load_master getName] eq $master_name && ![dict exists $reached [$load_inst getName]]} {
                        dict set reached [$load_inst getName] $level
                    }
                    lappend next $load_inst
                }
            }
        }
        set frontier $next
    }
    return $reached
}

# Flops whose data pin a lane's data or strobe port drives, through buffers only.
proc capture_flops {block lane} {
    set found {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match "lane_${lane}_*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    lsort -unique $found
}

# Native face of a macro's signal pins: the side of the outline that they lie on.
proc pin_face {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set sides {W 0 E 0 S 0 N 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        dict incr sides W [expr {[$box xMin] == 0}]
        dict incr sides E [expr {[$box xMax] == $width}]
        dict incr sides S [expr {[$box yMin] == 0}]
        dict incr sides N [expr {[$box yMax] == $height}]
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0
}

# Lane of each capture buffer, by the clock port that reaches its write clock.
proc capture_buffers {block} {
    set buffers {}
    foreach inst [instances_of $block fakeregfile_128x64] {
        set lane [lane_of_clock_pin [$inst findITerm wclk]]
        if {$lane eq ""} { error "no lane clock reaches [$inst getName]/wclk" }
        dict set buffers $lane $inst
    }
    return $buffers
}

# Polarization (x or y) of each FFT bank, by which lanes' buffers feed it most closely.
proc bank_polarizations {block} {
    set buffers [capture_buffers $block]
    set near_x [macros_reached [list [dict get $buffers xi] [dict get $buffers xq]] fakeram7_64x256]
    set near_y [macros_reached [list [dict get $buffers yi] [dict get $buffers yq]] fakeram7_64x256]
    set banks {}
    foreach inst [instances_of $block fakeram7_64x256] {
        set name [$inst getName]
        set x [expr {[dict exists $near_x $name] ? [dict get $near_x $name] : 1000}]
        set y [expr {[dict exists $near_y $name] ? [dict get $near_y $name] : 1000}]
        if {$x == $y} { error "bank $name is as near to both polarizations' lanes" }
        dict lappend banks [expr {$x < $y ? "x" : "y"}] $inst
    }
    return $banks
}

proc is_scan_flop {inst} { regexp {^SDF[HL]} [[$inst getMaster] getName] }

# Functional clock and edge of a scan flop, from the timer under the functional mode's case
# analysis (SDFL takes the falling edge).
proc scan_domain {inst} {
    set clocks [lsort -unique [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by [llength $clocks] functional clocks: $clocks"
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    list $clocks $edge
}

# A synchronizer's first stage: a flop whose data comes, through a little logic, from a register
# of another clock. A chain must not end on one, or its scan output would look like a crossing.
proc is_first_stage {inst domain_of} {
    set clock [lindex [dict get $domain_of [$inst getName]] 0]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $domain_of [$source getName]]} {
                if {[lindex [dict get $domain_of [$source getName]] 0] ne $clock} { return 1 }
                continue
            }
            if {[regexp {^(DFF|SDF|DHL|DLL)} [[$source getMaster] getName]]} { return 1 }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set nets $next
    }
    return 0
}

# A layout variant, named by FLOW_VARIANT, sets its own values over these from flow/variants/.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join $root_dir flow variants $::env(FLOW_VARIANT).tcl]
}
