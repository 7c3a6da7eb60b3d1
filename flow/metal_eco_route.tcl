# Routing of the metal ECO's changed nets alone, on a copy of the patched layout in which every
# other net is special wiring: the router sees those wires as fixed shapes and cannot move them.
# The changed nets stay on the layers that the design plan gives them.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/metal_eco_held.def

# M2 and M3 are the lowest layers that reach the spares' pins, and the changed nets use no others
# but one M4 jog (the design plan's section on release 1.3).
set metal_eco_layers M2-M3
lassign [split $metal_eco_layers -] bottom top
set_routing_layers -signal $metal_eco_layers
# No timing is loaded on this copy, so no net is routed first for its slack.
global_route -critical_nets_percentage 0 -verbose
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/metal_eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_def $build_dir/metal_eco_routed.def
