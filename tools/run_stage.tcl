# One layout stage under the layout tool's own checks. With --no-guess the run stops at anything
# dropped or guessed, a constraint that names nothing among them; at its end it fails on the
# checks named here for the stage. Slack is left out until the clock tree is built, and unconstrained
# ends until the chains are stitched.

set stage_checks {
    floorplan    {clocked}
    pdn          {power_grid}
    scan_swap    {power_grid}
    spares       {power_grid}
    global_place {clocked}
    scan_stitch  {clocked timed}
    place        {placement clocked timed power_grid}
}
check_run [dict get $stage_checks $::env(STAGE)]
source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
