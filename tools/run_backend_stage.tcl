# One back-end stage under the layout tool's own checks, as tools/run_stage.tcl does for the
# stages up to placement. Slack is judged by the stage's own reports, so that a stage that ends
# short of timing still leaves its checkpoint for the next round.

set stage_checks {
    cts          {placement clocked timed power_grid}
    global_route {placement clocked timed}
    route        {placement routed route_violations clocked timed}
    eco          {placement routed route_violations clocked timed}
    finish       {placement routed route_violations power_grid clocked timed}
    views        {}
}
# The SRAMs' typical views are read once for each corner, which the tool reports as a library read again.
check_run -allow STA-1140 [dict get $stage_checks $::env(STAGE)]

# The tree builder spends skew on slack unless a bound is given.
proc clock_tree_bound {skew} {
    list -max_skew $skew
}

# OpenROAD gives routing layers to the classes of signal and clock nets only; these nets get their own.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
