# SRAM clock arrival against the registers of its clock, on the final layout at one corner: the
# advance that the clock tree stage schedules, as built and extracted

if {[catch {

source [file join [file dirname [info script]] final_timing.tcl]

# mean latency of each clock's registers, midway between early and late
set means {}
set latest {}
foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] in $macro_masters || [tied_clock_pin $pin]} continue
    set clock [the_clock $pin]
    lassign [clock_latency $pin] early late
    dict lappend means $clock [expr {($early + $late) / 2.0}]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} { dict set latest $clock $late }
}

puts [format "| %-48s | %-8s | %7s | %7s | %7s | %8s | %8s |" "SRAM clock pin" clock early late mean advance "to latest"]
set pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[sta_name $inst]/[[$iterm getMTerm] getName]"]
        if {![sta::is_clock $pin]} continue
        set clock [the_clock $pin]
        lassign [clock_latency $pin rise] early late
        set mean [expr {($early + $late) / 2.0}]
        set values [dict get $means $clock]
        set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "| %-48s | %-8s | %7.1f | %7.1f | %7.1f | %8.1f | %8.1f |" "[sta_name $inst]/[[$iterm getMTerm] getName]" \
            $clock $early $late $mean [expr {$register_mean - $mean}] [expr {[dict get $latest $clock] - $early}]]
        incr pins
    }
}
puts "| ps at $corner with derates; advance is the mean of the clock's registers less the pin's mean, to"
puts "| latest is the latest late register less the pin's early arrival"
if {!$pins} { error "no SRAM clock pin found" }
puts "sram_clocks: $pins SRAM clock pins at $corner"

} error]} {
    puts "FAIL  sram_clocks could not run: $error"
    exit 2
}
