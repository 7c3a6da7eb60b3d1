# Worst setup and hold slack through each net that a metal ECO changed, at one corner in the
# functional mode, for the run record's before-and-after table. NETS names the nets, and a net that
# the layout lacks (a new one before the ECO, a removed one after it) is written as absent.

if {[catch {

source [file join [file dirname [info script]] final_timing.tcl]

set out [open $::env(SLACKS) w]
puts $out "net,setup_ps,hold_ps"
foreach name [split [string trim [read [open $::env(NETS)]]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $out "$name,absent,absent"
        continue
    }
    set row [list $name]
    foreach kind {max min} {
        set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
        if {[llength $paths]} {
            lappend row [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
        } else {
            lappend row unconstrained
        }
    }
    puts $out [join $row ,]
}
close $out
puts "changed_net_slacks: $::env(SLACKS)"

} error]} {
    puts "FAIL  changed_net_slacks could not run: $error"
    exit 2
}
