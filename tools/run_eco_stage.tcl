# The functional ECO stage under the layout tool's own checks, as tools/run_backend_stage.tcl runs
# the stages of release 1.0, which stay as they were.

# Messages that do not stop the stage, as in the back-end stages: the SRAMs' typical views read for
# each corner, commands without a corner taking the slow one, and the router holding no density rule.
check_run -allow {STA-1140 STA-1556 DRT-9890} {placement routed route_violations power_grid clocked timed}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
