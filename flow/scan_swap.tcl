# Scan flops in place of plain flops

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

# DFFHQN and DFFLQN map to SDFH and SDFL of the same drive and flavor. The asynchronous flops of the
# reset synchronizers have no twin and stay outside the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $name -> edge drive flavor]} {
        if {[regexp {^DFF} $name]} { dict incr kept $name }
        continue
    }
    set scan_master [find_master SDF${edge}${drive}_$flavor]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $twin }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops take scan twins"
dict for {name count} $kept {
    puts "scan_swap: $count $name stay outside the chains"
}

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
