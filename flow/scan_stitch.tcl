# Scan chains stitched by placement

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/global_place.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# domains: the functional clock and edge of every scan flop
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set domain_of {}
set groups {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [scan_domain $inst]
    dict set domain_of [$inst getName] $domain
    dict lappend groups $domain $inst
}
set groups [lsort -stride 2 -index 0 $groups]

# chains: one for each domain, the rest to whichever domain has the longest chains
if {[dict size $groups] > $scan_chain_count} {
    error "[dict size $groups] clock domains need more than $scan_chain_count chains"
}
set chains_of {}
dict for {group flops} $groups {
    dict set chains_of $group 1
}
for {set spare [expr {$scan_chain_count - [dict size $groups]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set length 0
    dict for {group flops} $groups {
        set chain_length [expr {double([llength $flops]) / [dict get $chains_of $group]}]
        if {$chain_length > $length} {
            set longest $group
            set length $chain_length
        }
    }
    dict incr chains_of $longest
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one side of a strip and down the other, rows of flops taken in alternate directions.
proc serpentine {flops row_pitch} {
    set xs [lsort -integer [lmap inst $flops { lindex [center $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $row_pitch}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $row $key $inst]
        } else {
            lappend down [list $row [expr {-$key}] $inst]
        }
    }
    set up [lsort -integer -index 1 $up]
    set up [lsort -integer -index 0 $up]
    set down [lsort -integer -index 1 $down]
    set down [lsort -integer -index 0 -decreasing $down]
    lmap entry [concat $up $down] { lindex $entry 2 }
}

# Each domain's flops are cut into strips by x, one for each of its chains.
set row_pitch [expr {round($scan_row_pitch * $dbu)}]
set chains {}
dict for {group flops} $groups {
    set count [dict get $chains_of $group]
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lmap entry [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 1 }]
        set order [serpentine $strip $row_pitch]
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [is_first_stage [lindex $order $last] $domain_of]} {
            incr last -1
        }
        if {$last < 0 || [is_first_stage [lindex $order $last] $domain_of]} {
            error "every flop of a $group chain is a synchronizer's first stage"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $group $order]
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

# stitching: scan_in[k], QN to SI along the chain, last QN through a buffer to scan_out[k]
set index 0
foreach chain $chains {
    lassign $chain group order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    [[lindex $order 0] findITerm SI] connect [$scan_in getNet]
    for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order [expr {$position - 1}]]
        [[lindex $order $position] findITerm SI] connect [net_of [$previous findITerm QN] "[$previous getName]_scan"]
    }

    # The RTL ties each scan output low until now; its tie cell goes.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [find_master $scan_buffer_cell] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [net_of [$last findITerm QN] "[$last getName]_scan"]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[center $last]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d  %-14s %5d flops" $index $group [llength $order]]
    incr index
}
global_connect

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
