# Port slacks of the final netlist, or of its Liberty model, under a hand-off SDC at one corner

if {[catch {

source [file join [file dirname [info script]] port_timing.tcl]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_port_slacks $::env(SLACKS)

} error]} {
    puts "FAIL  port_slacks could not run: $error"
    exit 2
}
