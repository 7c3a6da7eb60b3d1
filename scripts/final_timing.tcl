# The final layout timed at one corner in the functional mode, for the scripts that measure it

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} { error "CORNER is $corner, where SS or FF is wanted" }
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/final.def"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$root_dir/build/signoff/$design/parasitics/{corner}.spef"}]
set parasitics [string map [list "{corner}" $corner] $parasitics]

# libraries and layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {![file readable $layout_def]} { error "no layout $layout_def" }
read_def $layout_def
set block [ord::get_db_block]

# Parasitics are extracted. A layout without routes can only have them estimated from placement
# ("estimate"), and files named after that replace the estimate on the nets that they hold.
set estimated 0
foreach file $parasitics {
    if {$file eq "estimate"} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        puts "note  parasitics estimated from placement, not extracted"
        set estimated 1
        continue
    }
    if {![file readable $file]} { error "no parasitics $file" }
    read_spef $file
}

# The port budgets in the SDC count from the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# A SPEF of another netlist leaves most drivers bare; a few unloaded outputs always are, and those
# (the spare cells' outputs among them) are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { error "parasitic annotation not reported" }
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded
    }
}
set bare [expr {$bare - $unloaded}]
set nets [llength [get_nets *]]
if {$bare > 0.01 * $nets} { error "$bare of $nets nets' drivers have no parasitics from $parasitics" }
puts "note  $corner corner, layout $layout_def, parasitics [join $parasitics {, }], $bare of $nets nets' drivers without them"

proc sta_name {inst} { string map {\\ {}} [$inst getName] }

# A register clock pin held by a tie cell, as on the spare flops, which no clock reaches.
proc tied_clock_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} { return 1 }
    }
    return 0
}

proc the_clock {pin} {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clocks: $clocks" }
    lindex $clocks 0
}

# Register clock pins that the rising edge of each clock at its source triggers; the rest of its
# pins take the falling edge.
set rising_pins {}
proc rising {clock pin} {
    global rising_pins
    if {![dict exists $rising_pins $clock]} {
        dict set rising_pins $clock {}
        foreach rise_pin [all_registers -clock_pins -rise_clock $clock] {
            dict set rising_pins $clock [get_full_name $rise_pin] 1
        }
    }
    dict exists $rising_pins $clock [get_full_name $pin]
}

# Early and late arrival at a pin of one source edge of a clock, over both transitions at the pin.
proc arrival {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    foreach line [split $text \n] {
        if {[string first "($clock $mark)" $line] != 0} continue
        set early {}
        set late {}
        foreach {- times} [lrange $line 2 end] {
            if {[scan $times %f:%f soon later] == 2} {
                lappend early $soon
                lappend late $later
            }
        }
        if {![llength $early]} break
        return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    error "no arrival of $clock $edge at [get_full_name $pin]"
}

# Early and late latency of a register clock pin from its clock's source, on its active edge or
# on the edge given.
proc clock_latency {pin {edge ""}} {
    set clock [the_clock $pin]
    if {$edge eq "rise" || ($edge eq "" && [rising $clock $pin])} {
        return [arrival $pin $clock rise]
    }
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    lmap time [arrival $pin $clock fall] { expr {$time - $half} }
}

# The input port that drives an instance pin through buffers only.
proc driving_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no port drives [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName] through buffers"
}

# Early and late delay from an input port to an instance pin, from the clock's rising edge at the
# port; the input delay is taken off.
proc data_delay {pin port clock} {
    lassign [arrival $pin $clock rise] pin_early pin_late
    lassign [arrival [get_ports $port] $clock rise] port_early port_late
    list [expr {$pin_early - $port_early}] [expr {$pin_late - $port_late}]
}

# Capture flops of every lane, with the port behind each and the edge that it takes.
proc lane_capture {lane} {
    set flops [capture_flops [ord::get_db_block] $lane]
    if {[llength $flops] != 66} { error "lane $lane has [llength $flops] capture flops, where 32 data bits and the strobe on both edges make 66" }
    lmap inst $flops {
        set name [sta_name $inst]
        set edge [expr {[rising lclk_$lane [get_pins $name/CLK]] ? "rise" : "fall"}]
        list $name [driving_port [$inst findITerm D]] $edge
    }
}
