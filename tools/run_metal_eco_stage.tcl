# One step of the metal-only ECO of revision 0x03 under the layout tool's own checks. The edits
# leave the changed nets unrouted and the routing copy holds every other net as special wiring, so
# those two steps are judged on what they can be: the finishing step on everything.

set stage_checks {
    metal_eco        {placement power_grid}
    metal_eco_route  {route_violations}
    metal_eco_finish {placement routed route_violations power_grid clocked timed}
}
# Messages that do not stop the step, as in the functional ECO: the SRAMs' typical views read for
# each corner, commands without a corner taking the slow one, and the router holding no density rule.
# The routing copy has no timing loaded, which the global router reports as it routes (GRT-0300,
# GRT-0301).
set allowed {STA-1140 STA-1556 DRT-9890}
if {$::env(STAGE) eq "metal_eco_route"} { lappend allowed GRT-0300 GRT-0301 }
check_run -allow $allowed [dict get $stage_checks $::env(STAGE)]

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
