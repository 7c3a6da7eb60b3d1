# Rumilly-PTA back-end settings, from the clock tree to the hand-off views

# clock tree
# LVT buffers only; the root takes the largest, so that the way in from the east edge stays sharp.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set core_skew_target 60
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set clock_trunk_layers M5-M6
set clock_trunk_rule clock_trunk

# axi_clk matched to core_clk
set axi_delay_cell BUFx2_ASAP7_75t_L
set axi_delay_cells_max 16
set axi_match_tolerance 10

# SRAM clock pins and the muxes' test inputs on their trees, and what a micron of wire costs in
# picking a net for a test input. The net that feeds an SRAM clock pin has its driver within
# 100 um, or on a lane tree may pass within 40 um of the pin.
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_ps_per_um 0.1
set tap_reach 100
set tap_stub_reach 40
# Delay cells to bring an early SRAM clock pin to its time: none in release 1.0's trees.
set tap_pad_cell ""
set tap_pad_tolerance 3
set tap_pads_max 6

# An SRAM input holds for 50 ps, and with the 8 ps of uncertainty and the ECO's margin it needs its
# data 66 ps after the clock. A register on the same edge gives about 28 ps of clock-to-Q at FF, so
# the SRAM clock runs the other 38 ps, rounded up, ahead of its registers' mean.
set macro_clock_advance 40

# The SRAM clock pins count in core_clk's skew, whose limit is 80 ps. None may arrive more than
# 70 ps before the latest register, which leaves 10 ps for the routed tree.
set macro_skew_room 70

# The builder's first core_clk buffer is left where it puts it; a variant may stand it beside the
# pin (flow/cts.tcl).
set clock_port_buffer_at_pin 0

# Registers that launch into the banks, whose leaves are built to a set time after the builder
# (flow/cts.tcl): patterns of instance names, none in releases 1.0 to 1.4.
set bank_launch_registers {}

# lane registers kept this far inside their band, and lane data matched to the lane clocks
set lane_band_margin 2.0
set lane_delay_cell BUFx2_ASAP7_75t_L
set lane_delay_stages_max 10

# timing repair before routing
set setup_margin 10
set hold_margin 5

# global route
# M2 and M3 lose most to cell pins and the rails' vias; M5 and M6 carry the bank buses and the
# clock trunk, and M7 has already lost every third track to its obstructions.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.10}
set congestion_iterations 100

# detailed route
set route_iterations 64
set reroute_rounds 3

# ECO round on extracted wires
# Sign-off times one corner a session, where fast-corner hold reads about 4 ps worse than here.
set eco_setup_margin 5
set eco_hold_margin 8
set extraction_rules $platform_dir/rcx_patterns.rules

# power recovery after routing (flow/power_recovery.tcl), in a variant that has the stage: the setup
# slack above which a cell goes a size down or to LVT, and the setup slack kept, 2% of the period
# for the metal ECOs and about 10 ps for the difference between the flow's timing and sign-off's
set power_recovery_slack 60
set power_setup_margin 28
# Hold buffers come out again in that stage only where a variant gives the hold slack that their
# paths must keep without them; empty leaves every one in place.
set hold_recovery_margin ""

# finish
# one set of fillers for each flavor, since a gap takes the implant of the cells beside it
set filler_cells [concat {*}[lmap flavor $flavors { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]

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
        set origin [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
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

# Arrival of the active clock edge at every sink of a clock at one corner, derates included: the
# earliest early one, the mean and the latest late one, whose difference is the skew that the
# target bounds. Returns the three.
proc report_clock_sinks {clock scene} {
    set early {}
    set late {}
    foreach sink [clock_sinks $clock] {
        lassign $sink pin edge
        dict for {key value} [pin_arrivals $pin $scene] {
            lassign $key source source_edge transition
            if {$source ne $clock || $transition ne $edge} continue
            lappend early [lindex $value 0]
            lappend late [lindex $value 1]
        }
    }
    if {![llength $late]} {
        puts "clock $clock at $scene: no sink has a propagated arrival"
        return
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    puts [format "clock %-8s at %-4s: %5d sinks, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $scene [llength $late] $earliest $latest $mean [expr {$latest - $earliest}]]
    list $earliest $mean $latest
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

# The shift mode beside the functional one, at both corners, so that repairs see the scan paths
# and the crossings that only shift times. The functional mode must have been named func first.
proc read_shift_mode {} {
    global shift_sdc slow_libs fast_libs
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    read_sdc -mode shift $shift_sdc
    set_mode func
}

# Setup and hold at each corner and mode, as each stage ends.
proc report_corners {{scenes {slow fast shift_slow shift_fast}}} {
    foreach scene $scenes {
        puts [format "timing at %-4s: setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Nets named in the router's report of what it could not clear, and the nets of every pin of a
# named instance that lies within a micron of the marker: at a macro's edge the way in of one pin
# is often blocked by its neighbours' wires, so those give way too.
proc nets_with_markers {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set names {}
    set instances {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { lappend names $name }
        }
        set instances [concat $instances [lmap {- name} [regexp -all -inline {inst:(\S+)} $line] { set name }]]
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
            foreach name [lsort -unique $instances] {
                set instance [$block findInst $name]
                if {$instance eq "NULL"} { set instance [$block findInst [string map {\\ {}} $name]] }
                if {$instance eq "NULL"} continue
                foreach iterm [$instance getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                    set box [$iterm getBBox]
                    if {[$box xMin] / double($units) > $x1 + 1.0 || [$box xMax] / double($units) < $x0 - 1.0} continue
                    if {[$box yMin] / double($units) > $y1 + 1.0 || [$box yMax] / double($units) < $y0 - 1.0} continue
                    lappend names [$net getName]
                }
            }
            set instances {}
        }
    }
    close $file
    lsort -unique $names
}

# Detailed route with the guides in place, then a few rounds in which the nets at each marker
# lose their wires and are routed again: markers at a macro's pins can stay where the router kept
# its first way in.
proc route_and_repair {report} {
    global route_iterations reroute_rounds signal_layers top_routing_layer
    set bottom [lindex [split $signal_layers -] 0]
    detailed_route -output_drc $report -droute_end_iter $route_iterations \
        -bottom_routing_layer $bottom -top_routing_layer $top_routing_layer -verbose 1
    set block [ord::get_db_block]
    for {set round 1} {$round <= $reroute_rounds} {incr round} {
        set nets [nets_with_markers $report]
        if {![llength $nets]} break
        puts "route: round $round routes [llength $nets] nets again: [lrange $nets 0 9]"
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $report -droute_end_iter $route_iterations \
            -bottom_routing_layer $bottom -top_routing_layer $top_routing_layer -verbose 1
    }
}

# A layout variant's values over these too (see flow/settings.tcl).
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join $root_dir flow variants $::env(FLOW_VARIANT).tcl]
}
