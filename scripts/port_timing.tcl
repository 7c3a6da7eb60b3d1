# Plain timing session of the final netlist, or of its Liberty model, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
if {$corner ni {SS FF}} { error "CORNER is $corner, where SS or FF is wanted" }
set corner_name [dict get {SS slow FF fast} $corner]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The model stands alone in a top with the block's ports, as the chip would see it.
proc load_model {model} {
    global design report_dir
    read_liberty $model
    set source [open $::env(NETLIST)]
    set header {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend header $line
            lappend ports $name
        } elseif {[llength $header]} {
            break
        }
    }
    close $source
    if {![llength $header]} { error "no port declarations in $::env(NETLIST)" }
    set wrapper $report_dir/${design}_top.v
    set target [open $wrapper w]
    puts $target "module ${design}_top ([join $ports {, }]);"
    puts $target [join $header \n]
    puts $target "  $design u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design ${design}_top
}

# The chip has the kit's cells too, which the SDC's port drivers name.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(MODEL)]} {
    load_model $::env(MODEL)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
}

# Worst setup and hold slack of every data port, split by the edge of the clock that captures it,
# and whether a clock or a set_max_delay bounds it. A lane input has a capture flop on either edge.
proc port_slacks {} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set rows {}
    foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        set direction [get_property [get_ports $port] direction]
        foreach side {max min} {
            set worst {}
            set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach path [find_timing_paths $from_to [get_ports $port] -path_delay $side \
                    -group_path_count 100 -endpoint_path_count 4 -sort_by_slack] {
                set edge [$path target_clk_edge]
                set edge [expr {$edge eq "NULL" ? "none" : [dict get {^ rise v fall} [$edge transition]]}]
                set kind [expr {[$path is_path_delay] ? "max_delay" : "clock"}]
                set slack [get_property $path slack]
                if {![dict exists $worst $edge] || $slack < [lindex [dict get $worst $edge] 0]} {
                    dict set worst $edge [list $slack $kind]
                }
            }
            foreach edge {rise fall none} {
                if {[dict exists $worst $edge]} {
                    lassign [dict get $worst $edge] slack kind
                    lappend rows [list $port [dict get {max setup min hold} $side] $edge $kind [format %.2f $slack]]
                }
            }
        }
    }
    return $rows
}

proc write_port_slacks {file} {
    set rows [port_slacks]
    if {![llength $rows]} { error "no port has a timed path" }
    set target [open $file w]
    puts $target "port,check,edge,bound,slack_ps"
    foreach row $rows {
        puts $target [join $row ,]
    }
    close $target
    puts "port_timing: [llength $rows] port slacks in $file"
}
