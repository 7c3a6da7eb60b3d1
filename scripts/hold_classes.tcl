# Hold buffers and hold misses by endpoint class, on one database at one corner and mode

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS FF}} { error "CORNER is $corner, where SS or FF is wanted" }
if {$mode ni {func shift}} { error "MODE is $mode, where func or shift is wanted" }
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/cts_trees.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "estimate"}]
set parasitics [string map [list "{corner}" $corner] $parasitics]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : [file rootname [file tail $database]]}]

# libraries, database, parasitics, constraints
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {![file readable $database]} { error "no database $database" }
read_db $database
set block [ord::get_db_block]
if {$parasitics eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    if {![file readable $parasitics]} { error "no parasitics $parasitics" }
    read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]
puts "hold_classes: $database at $corner in $mode mode, parasitics $parasitics, margin $margin ps"

# endpoint classes
proc family {master} {
    if {[regexp {^([A-Za-z0-9]+?)(x\d|xp)} $master -> name]} { return $name }
    return $master
}

proc group_of {name} {
    set parts [split [regsub -all {\[\d+\]} [string map {\\ {}} $name] {[*]}] .]
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

proc macro_input_class {master pin} {
    switch -regexp -- $pin {
        {^raddr} { return "$master read address" }
        {^waddr} { return "$master write address" }
        {^addr} { return "$master address" }
        {^(wd|wdata)_} { return "$master write data" }
        {mask} { return "$master mask" }
        {^(ce|we|wen|ren)_} { return "$master enables" }
    }
    return "$master $pin"
}

set lane_flops {}
foreach lane $lanes {
    foreach inst [capture_flops $block $lane] {
        dict set lane_flops [string map {\\ {}} [$inst getName]] $lane
    }
}

# Class of an endpoint pin (an STA pin), with the clocks of its worst hold path where known.
proc endpoint_class {pin start_clock end_clock start_is_port} {
    global lane_flops macro_masters
    if {[$pin is_top_level_port]} { return "output ports" }
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    set pin_name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {$master in $macro_masters} { return [macro_input_class $master $pin_name] }
    if {$pin_name eq "SI"} { return "scan shift (SI)" }
    if {[dict exists $lane_flops [get_full_name $inst]]} { return "lane capture flops" }
    if {[lsort [list $start_clock $end_clock]] eq {axi_clk core_clk}} { return "axi_clk/core_clk boundary" }
    if {$start_is_port} { return "from input ports on $start_clock" }
    return "rest: [family $master]/$pin_name in [group_of [get_full_name $inst]]"
}

# Worst hold path of each endpoint below a slack, as {pin start_clock end_clock start_is_port slack}.
proc hold_ends {slack_max {to {}}} {
    set options [list -path_delay min -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $to]} { lappend options -to $to }
    set found {}
    foreach path_end [find_timing_paths {*}$options] {
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
        set start [get_property $path_end startpoint]
        lappend found [list [get_property $path_end endpoint] $start_clock $end_clock [$start is_top_level_port] \
            [get_property $path_end slack]]
    }
    return $found
}

set rows {}
proc row {table class args} {
    lappend ::rows [list $table $class {*}$args]
}

# Hold buffers: a chain starts at a hold buffer whose input no other hold buffer drives and takes
# every hold buffer below it; it is classed by the endpoints that its last loads reach through
# logic.
proc is_hold_buffer {inst} { regexp {^hold\d+$} [$inst getName] }

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc reached_endpoints {loads} {
    set endpoints {}
    set seen {}
    set frontier $loads
    for {set depth 0} {$depth < 12 && [llength $frontier] && [llength $endpoints] < 64} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                lappend endpoints $iterm
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set net [$output getNet]
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend endpoints $bterm }
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend next $load }
                }
            }
        }
        set frontier $next
    }
    return $endpoints
}

proc sta_pin {term} {
    if {[string match *dbBTerm* $term]} { return [get_ports [$term getName]] }
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

set hold_buffers [lmap inst [$block getInsts] { expr {[is_hold_buffer $inst] ? $inst : [continue]} }]
set chains {}
foreach inst $hold_buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
    set members {}
    set loads {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set frontier [lassign $frontier member]
        lappend members $member
        foreach load [[[$member findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[is_hold_buffer [$load getInst]]} { lappend frontier [$load getInst] } else { lappend loads $load }
        }
    }
    lappend chains [list $members $loads [reached_endpoints $loads]]
}

set chain_pins {}
foreach chain $chains {
    foreach term [lindex $chain 2] {
        dict set chain_pins [get_full_name [sta_pin $term]] [sta_pin $term]
    }
}
set timed {}
if {[dict size $chain_pins]} {
    foreach end [hold_ends 1e6 [dict values $chain_pins]] {
        dict set timed [get_full_name [lindex $end 0]] $end
    }
}

set buffer_classes {}
set driven_pins {}
foreach chain $chains {
    lassign $chain members loads endpoints
    set votes {}
    foreach term $endpoints {
        set pin [sta_pin $term]
        set name [get_full_name $pin]
        if {[dict exists $timed $name]} {
            lassign [dict get $timed $name] - start_clock end_clock start_is_port
        } else {
            lassign {"" "" 0} start_clock end_clock start_is_port
        }
        dict incr votes [endpoint_class $pin $start_clock $end_clock $start_is_port]
    }
    set class "no endpoint"
    if {[dict size $votes]} { set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] }
    dict incr buffer_classes [list $class chains]
    dict incr buffer_classes [list $class buffers] [llength $members]
    dict incr buffer_classes [list $class endpoints] [llength $endpoints]
    foreach load $loads {
        dict incr driven_pins "[family [[[$load getInst] getMaster] getName]]/[[$load getMTerm] getName]"
    }
}
set classes [lsort -unique [lmap key [dict keys $buffer_classes] { lindex $key 0 }]]
foreach class $classes {
    row buffers $class [dict get $buffer_classes [list $class chains]] [dict get $buffer_classes [list $class buffers]] \
        [dict get $buffer_classes [list $class endpoints]] "" ""
}
puts "hold_classes: [llength $hold_buffers] hold buffers in [llength $chains] chains"
puts "hold_classes: pins that the chains drive, most first:"
foreach {pin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $driven_pins] 0 23] {
    puts [format "  %-24s %6d" $pin $count]
}

# Hold misses: every endpoint below the margin, with the worst slack and the sum of what each
# lacks, which is roughly what repair must add in delay.
set misses {}
foreach end [hold_ends $margin] {
    lassign $end pin start_clock end_clock start_is_port slack
    set class [endpoint_class $pin $start_clock $end_clock $start_is_port]
    dict incr misses [list $class count]
    if {![dict exists $misses [list $class worst]] || $slack < [dict get $misses [list $class worst]]} {
        dict set misses [list $class worst] $slack
    }
    if {![dict exists $misses [list $class lack]]} { dict set misses [list $class lack] 0.0 }
    dict set misses [list $class lack] [expr {[dict get $misses [list $class lack]] + $margin - $slack}]
}
foreach class [lsort -unique [lmap key [dict keys $misses] { lindex $key 0 }]] {
    row misses $class "" "" [dict get $misses [list $class count]] \
        [format %.1f [dict get $misses [list $class worst]]] [format %.0f [dict get $misses [list $class lack]]]
}

# tables, largest classes first
set rows [lsort -integer -decreasing -index 4 $rows]
set rows [lsort -index 0 $rows]
file mkdir $report_dir
set base $report_dir/hold_classes_${tag}_${mode}_$corner
set csv [open $base.csv w]
puts $csv "table,class,chains,buffers,endpoints,worst_slack_ps,lack_ps"
foreach entry $rows {
    puts $csv [join [lmap field $entry { expr {[string match {*,*} $field] ? "\"$field\"" : $field} }] ,]
}
close $csv

set rst [open $base.rst w]
set title "Hold by endpoint class: $tag, $mode mode at $corner"
puts $rst "$title\n[string repeat = [string length $title]]\n"
puts $rst [format ".. csv-table::\n   :header: table, class, chains, buffers, endpoints, worst slack ps, lack ps\n"]
foreach entry $rows {
    puts $rst "   [join [lmap field $entry { expr {$field eq "" ? {""} : "\"$field\""} }] {, }]"
}
close $rst

puts [format "| %-7s | %-52s | %6s | %7s | %9s | %8s | %8s |" table class chains buffers endpoints worst lack]
foreach entry $rows {
    puts [format "| %-7s | %-52s | %6s | %7s | %9s | %8s | %8s |" {*}$entry]
}
puts "hold_classes: [llength [dict keys $misses *count*]] classes below $margin ps, tables in $base.csv and .rst"

# Limits on hold buffers, HOLD_LIMITS = {class limit ...}, where a class may hold * and "all" counts
# every hold buffer
set failed 0
if {[info exists ::env(HOLD_LIMITS)]} {
    foreach {pattern limit} $::env(HOLD_LIMITS) {
        set count 0
        set matched 0
        foreach class $classes {
            if {$pattern ne "all" && ![string match $pattern $class]} continue
            incr count [dict get $buffer_classes [list $class buffers]]
            incr matched
        }
        if {$pattern eq "all"} { set count [llength $hold_buffers] }
        set what [expr {$pattern eq "all" ? "hold buffers in all" : "hold buffers on $pattern ($matched classes)"}]
        if {$count <= $limit} {
            puts "pass  $count $what, limit $limit"
        } else {
            puts "FAIL  $count $what, limit $limit"
            incr failed
        }
    }
}

} error]} {
    puts "FAIL  hold_classes could not run: $error"
    exit 2
}
exit [expr {$failed ? 1 : 0}]
