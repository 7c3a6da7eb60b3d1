# A routed layout timed under another grade's constraints: every failing endpoint's worst path,
# with its start and end registers, clocks, the memories that it passes and its cell count, and the
# worst slack of each port budget. scripts/path_classes.py groups the endpoints into classes.
#
# TIMING_DB     the layout's database
# SPEF          its extracted parasitics, {corner} standing for the corner
# CORNER        SS (setup) or FF (hold)
# MODE          func or shift
# GRADE_SDC     the constraints of the mode, at the grade
# REPORT        the endpoint table (CSV); the port table is written beside it as *_ports.csv
# BELOW_PS      the slack under which an endpoint is listed, 0 unless given

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {TIMING_DB SPEF CORNER MODE GRADE_SDC REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} { error "CORNER is $corner, where SS or FF is wanted" }
if {$mode ni {func shift}} { error "MODE is $mode, where func or shift is wanted" }
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set spef [string map [list "{corner}" $corner] $::env(SPEF)]

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {![file readable $::env(TIMING_DB)]} { error "no database $::env(TIMING_DB)" }
read_db $::env(TIMING_DB)
if {![file readable $spef]} { error "no parasitics $spef" }
read_spef $spef
set ::clock_tree_built 1
if {![file readable $::env(GRADE_SDC)]} { error "no constraints $::env(GRADE_SDC)" }
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# Every driver but the unloaded outputs (the spare cells' among them) must have its parasitics.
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
if {$bare > 0.01 * $nets} { error "$bare of $nets nets' drivers have no parasitics from $spef" }

proc plain {name} { string map {\\ {}} $name }

# worst path of each endpoint under the bound
set below [expr {[info exists ::env(BELOW_PS)] && $::env(BELOW_PS) ne "" ? $::env(BELOW_PS) : 0}]
if {![string is double -strict $below]} { error "BELOW_PS is $below, where a slack in ps is wanted" }
set ends [find_timing_paths -path_delay $kind -slack_max $below -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(REPORT) w]
puts $out "kind,mode,corner,endpoint,end_clock,startpoint,start_clock,slack_ps,macros,cells"
foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set macros {}
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        if {[string match fake* $master]} {
            lappend macros [plain [get_full_name $inst]]
        }
        dict set cells [get_full_name $inst] 1
    }
    set macros [lsort -unique $macros]
    puts $out [join [list $kind $mode $corner [plain [get_full_name $end_pin]] $end_clock \
        [plain [get_full_name $start_pin]] $start_clock [format %.1f [get_property $path_end slack]] \
        [join $macros " "] [dict size $cells]] ,]
}
close $out
puts "grade_timing: $::env(TIMING_DB) at $corner in $mode mode under $::env(GRADE_SDC): [llength $ends] endpoints below $below ps ($kind)"

# worst slack of each port group, inputs to their first registers and outputs from their last
set port_out [open "[file rootname $::env(REPORT)]_ports.csv" w]
puts $port_out "kind,mode,corner,group,direction,ports,worst_slack_ps,worst_port"
set groups {lane_* s_axi_* irq est_* scan_in* scan_out* scan_en scan_mode core_rst_n axi_aresetn}
foreach group $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet $group -filter "direction == $direction"]
        if {![llength $ports]} continue
        set worst ""
        set worst_port ""
        foreach port $ports {
            if {$direction eq "input"} {
                set paths [find_timing_paths -path_delay $kind -from $port -group_path_count 1]
            } else {
                set paths [find_timing_paths -path_delay $kind -to $port -group_path_count 1]
            }
            foreach path_end $paths {
                set slack [get_property $path_end slack]
                if {$slack eq "INF" || $slack > 1e20} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_port [get_full_name $port]
                }
            }
        }
        set shown [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
        puts $port_out [join [list $kind $mode $corner $group $direction [llength $ports] $shown $worst_port] ,]
    }
}
close $port_out
puts "grade_timing: port budgets written to [file rootname $::env(REPORT)]_ports.csv"

} error]} {
    puts "FAIL  grade_timing could not run: $error"
    exit 2
}
