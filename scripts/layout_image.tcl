# Small picture of the routed layout for the README, drawn by openroad from the final DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# about 500 pixels along the long edge, without the supply straps, which would hide the rest,
# and without names, which are unreadable at this size
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {$height / 500.0}] {*}$hidden $::env(LAYOUT_IMAGE)
