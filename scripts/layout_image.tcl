# Small picture of the routed layout for the README, drawn by openroad from the final DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# About 500 pixels along the long edge, with the clock nets as the only wires: the signal wires
# and supply straps would hide the cells, macros and trees, and names are unreadable at this size.
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {$height / 500.0}] {*}$hidden $::env(LAYOUT_IMAGE)
