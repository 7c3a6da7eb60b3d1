# Hand-off SDC of one mode at one corner, with the port budgets' clock reference written out

if {[catch {

source [file join [file dirname [info script]] port_timing.tcl]

set mode $::env(MODE)
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# the references as sign-off resolves them on this layout, left in the SDC's own variables
set source [open $mode_sdc]
set lines [split [string trimright [read $source] \n] \n]
close $source
set references {}
foreach line $lines {
    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]} $line -> name clock]} { dict set references $name $clock }
}
if {![dict size $references]} { error "[file tail $mode_sdc] takes no reference from at_mean_arrival" }
set arrivals {}
dict for {name clock} $references {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "\$$name is '$words', with no reference pin: is the clock tree there?" }
    set pin [lindex $words $at+1]
    set label [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $label"
    }
    dict set arrivals $clock [list $label $early $late]
}

# A delay against a reference pin counts from its late arrival in max paths and its early one in
# min paths, with no common path credited, so a number in its place times the same, but for paths
# under set_max_delay -ignore_clock_latency, which drop the pin's arrival and keep the number.
set handoff $::env(VIEWS_DIR)/${design}_${mode}_$corner_name.sdc
set target [open $handoff w]
puts $target "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $mode_sdc] and the final layout, for $corner only"
foreach line $lines {
    if {[string match "source /opt/signoff/sdc.tcl" [string trim $line]]} {
        puts $target "# The arrivals below are taken on the propagated trees."
        puts $target "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]} $line -> indent name clock]} {
        if {![dict exists $arrivals $clock]} { error "at_mean_arrival gave $clock no register" }
        lassign [dict get $arrivals $clock] label early late
        puts $target [string map [list @ $indent] [subst -nocommands {@# $clock reaches $label, the register nearest its mean,
@# $early to $late ps after the clock pin at $corner. The delays count from that register's clock;
@# where it is hidden, as in the Liberty model, they count from the clock pin plus this arrival.
@set ${name}_pin [get_pins -quiet {$label}]
@if {[llength \$${name}_pin]} {
@    set $name [list -clock $clock -reference_pin \$${name}_pin]
@    set ${name}_early 0
@    set ${name}_late 0
@} else {
@    set $name {-clock $clock}
@    set ${name}_early $early
@    set ${name}_late $late
@}}]]
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> indent command name side delay rest]
              && [dict exists $references $name]} {
        set arrival "\$${name}_[dict get {max late min early} $side]"
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        if {$delay != 0} {
            set value "\[expr {$delay $sign $arrival}\]"
        } elseif {$sign eq "+"} {
            set value $arrival
        } else {
            set value "\[expr {-$arrival}\]"
        }
        puts $target "$indent$command {*}\$$name -$side $value $rest"
    } elseif {[llength [lmap name [dict keys $references] { expr {[string first "\$$name" $line] >= 0 ? $name : [continue]} }]]} {
        error "no rule to write out this use of a reference: $line"
    } else {
        puts $target $line
    }
}
close $target
puts "handoff_sdc: $handoff"
dict for {clock arrival} $arrivals {
    puts "handoff_sdc: $clock at $corner from [lindex $arrival 0], [lindex $arrival 1] to [lindex $arrival 2] ps"
}

write_port_slacks $report_dir/port_slacks_${mode}_${corner}_block.csv

} error]} {
    puts "FAIL  handoff_sdc could not run: $error"
    exit 2
}
