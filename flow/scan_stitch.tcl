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

# Heads: every clock but the main one leads a chain of its own, falling-edge flops first, so that
# each edge change is from fall to rise and needs no latch. The main clock fills every chain to an
# even length behind its lock-up latch.
set sizes {}
dict for {group flops} $groups {
    dict incr sizes [lindex $group 0] [llength $flops]
}
set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
if {[dict exists $groups [list $main_clock fall]]} {
    error "$main_clock has falling-edge flops, which no chain head takes"
}
set heads {}
dict for {group flops} $groups {
    lassign $group clock edge
    if {$clock eq $main_clock} continue
    dict lappend heads $clock $group
}
if {[dict size $heads] > $scan_chain_count} {
    error "[dict size $heads] clocks beside $main_clock need more than $scan_chain_count chains"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Head chains take the westmost strips of the main clock's flops, nearest the lanes, and heads in
# one strip's width of each other go from south to north.
set strip_width [expr {[[$block getCoreArea] dx] / double($scan_chain_count)}]
set head_places [lmap {clock group_list} $heads {
    set xs {}
    set ys {}
    foreach group $group_list {
        foreach inst [dict get $groups $group] {
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set count [llength $xs]
    list [expr {round([tcl::mathop::+ {*}$xs] / $count / $strip_width)}] [expr {[tcl::mathop::+ {*}$ys] / double($count)}] $clock
}]
set head_order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $head_places]] { lindex $entry 2 }]

set total [dict size $domain_of]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set plan {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set target [expr {$base + ($index < $extra)}]
    set segments {}
    set head_length 0
    if {$index < [llength $head_order]} {
        set clock [lindex $head_order $index]
        foreach edge {fall rise} {
            if {[dict exists $groups [list $clock $edge]]} {
                set flops [dict get $groups [list $clock $edge]]
                lappend segments [list $clock $edge] $flops
                incr head_length [llength $flops]
            }
        }
    }
    if {$head_length >= $target} {
        error "the [lindex $head_order $index] flops alone ($head_length) are longer than a chain of $target"
    }
    lappend plan [list $segments [expr {$target - $head_length}]]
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

# The main clock's flops are cut into strips by x, one for each chain, each as long as its chain
# still needs.
set row_pitch [expr {round($scan_row_pitch * $dbu)}]
set main_group [list $main_clock rise]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $groups $main_group] {
    list [lindex [center $inst] 0] $inst
}]] { lindex $entry 1 }]
set chains {}
set taken 0
foreach entry $plan {
    lassign $entry segments length
    set strip [lrange $by_x $taken [expr {$taken + $length - 1}]]
    incr taken $length
    set order [serpentine $strip $row_pitch]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_stage [lindex $order $last] $domain_of]} {
        incr last -1
    }
    if {[is_first_stage [lindex $order $last] $domain_of]} {
        error "every $main_clock flop of a strip is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set chain {}
    foreach {group flops} $segments {
        lappend chain $group [serpentine $flops $row_pitch]
    }
    lappend chain $main_group $order
    lappend chains $chain
}
if {$taken != [llength $by_x]} {
    error "strips hold $taken of [llength $by_x] $main_clock flops"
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

# stitching: scan_in[k], QN to SI along the chain, a lock-up latch where the chain leaves one
# clock for another, the last QN through a buffer to scan_out[k]
set index 0
set lockups 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set net [$scan_in getNet]
    set previous ""
    set summary {}
    foreach {group order} $chain {
        lassign $group clock edge
        if {$previous ne "" && [lindex $previous 0] ne $clock} {
            set source [lindex $last_order end]
            set latch [odb::dbInst_create $block [find_master [dict get $scan_lockup_cells [lindex $previous 1]]] "scan_lockup_$index"]
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[center $source]
            $latch setPlacementStatus PLACED
            incr lockups
            lappend summary "lock-up"
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }
        lappend summary "[llength $order] $clock $edge"
        set previous $group
        set last_order $order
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
    set last [lindex $last_order end]
    set buffer [odb::dbInst_create $block [find_master $scan_buffer_cell] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[center $last]
    $buffer setPlacementStatus PLACED

    set length [tcl::mathop::+ {*}[lmap {group order} $chain { llength $order }]]
    puts [format "scan_stitch: chain %2d  %5d flops: %s" $index $length [join $summary ", "]]
    incr index
}
puts "scan_stitch: $lockups lock-up latches"
global_connect

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
