# One back-end stage under the layout tool's own checks, as tools/run_stage.tcl does for the
# stages up to placement. Slack is judged by the stage's own reports, so that a stage that ends
# short of timing still leaves its checkpoint for the next round.

set stage_checks {
    cts          {placement clocked timed power_grid}
    global_route {placement clocked timed}
    route        {placement routed route_violations clocked timed}
    eco          {placement routed route_violations clocked timed}
    power_recovery {placement routed route_violations clocked timed}
    finish       {placement routed route_violations power_grid clocked timed}
    views        {}
}

# Messages that do not stop a stage. The SRAMs' typical views are read once for each corner, which
# the tool reports as a library read again, and commands without a corner take the first, the slow
# one, as meant. The router holds no density rule; fill and the DRC deck judge density.
set allowed {STA-1140 STA-1556 DRT-9890}

# The Liberty model leaves out the crossings' set_max_delay and the hold false paths, which makes
# it tighter than the block, never looser.
if {$::env(STAGE) eq "views"} { lappend allowed LPN-0006 }

check_run -allow $allowed [dict get $stage_checks $::env(STAGE)]

# The tree builder spends skew on slack unless a bound is given.
proc clock_tree_bound {skew} {
    list -max_skew $skew
}

# Hold repair pads ends that already meet the margin unless told to repair only those that miss it.
proc hold_repair_options {} {
    list -hold_missed_only
}

# OpenROAD gives routing layers to the classes of signal and clock nets only; these nets get their own.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
