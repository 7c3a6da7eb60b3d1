# Rumilly-PTA back-end settings, from the clock tree to the hand-off views

# clock tree
# LVT buffers only; the root takes the largest, so the long way in from the east edge stays sharp.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set core_skew_target 60
set core_insertion_target 300
set lane_insertion_target 100
set lane_spread_limit 40
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set clock_trunk_layers M5-M6
set clock_trunk_rule clock_trunk
set lane_input_buffer BUFx4_ASAP7_75t_L

# timing repair
set setup_margin 10
set hold_margin 15

# global route
# M2 and M3 lose most to cell pins and the rails' vias; M5 and M6 carry the bank buses and the
# clock trunk, and M7 has already lost every third track to its obstructions.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.10}
set congestion_iterations 100

# detailed route
set route_iterations 64

# finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules

# views
set views_dir $build_dir/views

# reports shared by the stages

# Early and late arrival at a pin, from its clock edge, per clock edge and transition: a dict of
# {clock edge transition} to {early late}. Missing transitions are left out.
proc pin_arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set found {}
    foreach {- clock mark rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set origin [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
        foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {$early eq "---" || $late eq "---"} continue
            dict set found [list $clock $edge $transition] [list [expr {$early - $origin}] [expr {$late - $origin}]]
        }
    }
    return $found
}

# Clock pins of the registers and macros that a clock reaches, with the edge that they take.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set edge [expr {[string match SDFL* [get_name [get_property [get_property $pin instance] liberty_cell]]] ? "fall" : "rise"}]
        lappend sinks [list $pin $edge]
    }
    return $sinks
}

# Latest arrival of the active clock edge at every sink of a clock at one corner: least, mean,
# greatest and their spread.
proc report_clock_sinks {clock scene} {
    set times {}
    foreach sink [clock_sinks $clock] {
        lassign $sink pin edge
        dict for {key value} [pin_arrivals $pin $scene] {
            lassign $key source source_edge transition
            if {$source eq $clock && $transition eq $edge} { lappend times [lindex $value 1] }
        }
    }
    if {![llength $times]} {
        puts "clock $clock at $scene: no sink has a propagated arrival"
        return
    }
    set least [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %-8s at %-4s: %5d sinks, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $scene [llength $times] $least $greatest $mean [expr {$greatest - $least}]]
    list $least $mean $greatest
}

# Data arrival minus clock arrival at every capture flop of a lane, early and late, at one
# corner, and the spread of each over the lane.
proc report_lane_capture {lane scene} {
    set early_offsets {}
    set late_offsets {}
    foreach inst [capture_flops [ord::get_db_block] $lane] {
        set name [$inst getName]
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        set data [pin_arrivals [get_pins $name/D] $scene]
        set clock [pin_arrivals [get_pins $name/CLK] $scene]
        set key [list lclk_$lane $edge $edge]
        if {![dict exists $clock $key] || ![dict size $data]} continue
        lassign [dict get $clock $key] clock_early clock_late
        set data_early [tcl::mathfunc::min {*}[lmap value [dict values $data] { lindex $value 0 }]]
        set data_late [tcl::mathfunc::max {*}[lmap value [dict values $data] { lindex $value 1 }]]
        lappend early_offsets [expr {$data_early - $clock_early}]
        lappend late_offsets [expr {$data_late - $clock_late}]
    }
    if {![llength $early_offsets]} {
        error "lane $lane: no capture flop has a timed clock and data pin at $scene"
    }
    set spreads {}
    foreach side {early late} offsets [list $early_offsets $late_offsets] {
        lappend spreads [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    }
    puts [format "lane %s at %-4s: %2d capture flops, data minus clock %6.1f to %6.1f ps early, %6.1f to %6.1f late, spread %4.1f and %4.1f ps" \
        $lane $scene [llength $early_offsets] \
        [tcl::mathfunc::min {*}$early_offsets] [tcl::mathfunc::max {*}$early_offsets] \
        [tcl::mathfunc::min {*}$late_offsets] [tcl::mathfunc::max {*}$late_offsets] {*}$spreads]
    tcl::mathfunc::max {*}$spreads
}

# Setup and hold at both corners, as each stage ends.
proc report_corners {} {
    foreach scene {slow fast} {
        puts [format "timing at %-4s: setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
