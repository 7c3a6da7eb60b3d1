# Metal-only ECO of revision 0x03 on release 1.2's routed database: the new logic takes spare
# cells of the islands, every cell keeps its master and place, and the nets whose pins change lose
# their wires here, to be routed again on a copy in which every other net is held.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# what each net connects to before the edits
proc net_entry {net} {
    set entry {}
    foreach iterm [$net getITerms] {
        lappend entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend entry [list PIN [$bterm getName]]
    }
    lsort $entry
}
set entries {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set entries [$net getName] [net_entry $net]
}
set start_cells [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]

# queries
proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no cell $name" }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal_eco: [$inst getName]/$pin is not connected" }
    $iterm getNet
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "metal_eco: net [$net getName] has no driving cell"
}
proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "metal_eco: [$inst getName] is a [[$inst getMaster] getName], where the plan has $pattern"
    }
    return $inst
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Spares: an unused spare's output drives nothing, and its inputs sit on its island's tie nets.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}
set used_spares {}
set removed_nets {}
# The free spare of a kind nearest to the cells that it is to connect to, by the largest of those
# distances, which must stay within the islands' reach.
proc take_spare {kind cells} {
    global block units used_spares spare_reach
    set best {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\\d+)_${kind}_\\d+\$" $name -> island]} continue
        if {$name in $used_spares || ![free_spare $inst]} continue
        lassign [center $inst] x y
        set far 0.0
        foreach cell $cells {
            lassign [center $cell] u v
            set far [expr {max($far, hypot($x - $u, $y - $v) / $units)}]
        }
        if {![llength $best] || $far < [lindex $best 0]} {
            set best [list $far $inst $island]
        }
    }
    if {![llength $best]} { error "metal_eco: no free $kind spare" }
    lassign $best far inst island
    if {$far > $spare_reach} {
        error [format "metal_eco: the nearest free %s spare, %s, is %.1f um from its cells" $kind [$inst getName] $far]
    }
    lappend used_spares [$inst getName]
    puts [format "metal_eco: %s takes %s, %.1f um from the farthest of its cells" $kind [$inst getName] $far]
    list $inst $island
}
proc tie_net {island level} {
    global block
    set net [$block findNet [format "spare_%s_tie_%s" $island $level]]
    if {$net eq "NULL"} { error "metal_eco: island $island has no tie $level net" }
    return $net
}
# Spares and their ties are dont_touch, which the database enforces on every connection: the flag
# is lifted for the one edit and set again.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: [$inst getName] has no pin $pin" }
    set held [$inst isDoNotTouch]
    set nets [concat [list $net] [expr {[$iterm getNet] ne "NULL" ? [list [$iterm getNet]] : {}}]]
    set held_nets [lmap each $nets { expr {[$each isDoNotTouch] ? $each : [continue]} }]
    $inst setDoNotTouch 0
    foreach each $held_nets { $each setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach each $held_nets { $each setDoNotTouch 1 }
}
proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "metal_eco: net $name exists already" }
    odb::dbNet_create $block $name
}

# IRQ_STATUS[0]: the hold term of its next state, ~clear & q on the A pins of the AO32 at its D, also
# needs ~start. The net ~(start | core reset), which gates the page registers' enable, takes a spare
# AO32 with its third A input tied high as the AND of the two, in place of ~clear.
set irq_register [inst_of {u_registers.irq_status$_DFF_P_}]
set irq_gate [expect_master [driver_of [pin_net $irq_register D]] AO32x*]
set not_clear [pin_net $irq_gate A2]
set page_gate [expect_master [driver_of [pin_net [inst_of {u_control.page$_DFFE_PP_}] D]] AO32x*]
set not_start [pin_net $page_gate B2]
expect_master [driver_of $not_start] INVx*
expect_master [driver_of [pin_net [driver_of $not_start] A]] OR2x*
lassign [take_spare AO32x1 [list $irq_gate [driver_of $not_clear] [driver_of $not_start]]] irq_and island
set irq_hold [new_net eco2_irq_hold]
connect $irq_and A1 $not_clear
connect $irq_and A2 $not_start
connect $irq_and A3 [tie_net $island hi]
connect $irq_and Y $irq_hold
connect $irq_gate A2 $irq_hold

# ID[8]: the read data of s_axi_rdata[8], on pin A3 of the AO32 at its D, is an INV of an OA331 that
# selects it by register index, each index decode ORed with the net that stands for a response from
# the core. The ID's bit is index 0 (request_address[4:2] = 0) with that net low. A NAND3 of the
# three inverted index bits gives "not index 0", and an OAI22 of it and the response net against the
# inverted old data gives the new data, its A2 input left on the low tie. The old INV's output is
# left open.
set data_register [inst_of {u_registers.u_slave.s_axi_rdata[8]$_DFFE_PP_}]
set data_gate [expect_master [driver_of [pin_net $data_register D]] AO32x*]
set old_data [pin_net $data_gate A3]
set old_inverter [expect_master [driver_of $old_data] INVx*]
set old_data_inverted [pin_net $old_inverter A]
set data_select [expect_master [driver_of $old_data_inverted] OA331x*]

# Nets that carry an address bit, in each polarity: the register's QN and every net behind
# inverters and buffers from it.
proc bit_nets {register} {
    set nets [dict create [pin_net $register QN] 1]
    set front [dict keys $nets]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                if {![regexp {^(INV|BUF)x} [[$cell getMaster] getName] -> kind]} continue
                set out [pin_net $cell Y]
                if {[dict exists $nets $out]} continue
                dict set nets $out [expr {$kind eq "INV" ? ![dict get $nets $net] : [dict get $nets $net]}]
                lappend next $out
            }
        }
        set front $next
    }
    return $nets
}
# Of a bit's nets in one polarity, the one whose driver is nearest the data gate.
proc nearest_net {nets inverted near} {
    lassign [center $near] x y
    set best {}
    dict for {net polarity} $nets {
        if {$polarity != $inverted} continue
        lassign [center [driver_of $net]] u v
        set distance [expr {hypot($x - $u, $y - $v)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    lindex $best 1
}
set address_nets {}
set index_nets {}
foreach bit {2 3 4} {
    set nets [bit_nets [inst_of "u_registers.u_slave.request_address\[$bit\]\$_DFFE_PP_"]]
    set address_nets [concat $address_nets [dict keys $nets]]
    lappend index_nets [nearest_net $nets 1 $data_gate]
}

# The response net is the input that the decodes on the OA331's A2 and B2 share besides address bits.
proc input_nets {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}
set shared {}
foreach net [input_nets [driver_of [pin_net $data_select A2]]] {
    if {$net in [input_nets [driver_of [pin_net $data_select B2]]] && $net ni $address_nets} { lappend shared $net }
}
if {[llength $shared] != 1} { error "metal_eco: the index decodes share [llength $shared] nets besides address bits" }
set response_net [lindex $shared 0]

lassign [take_spare NAND3x1 [concat [lmap net $index_nets { driver_of $net }] [list $data_gate]]] index_other island
set not_index_0 [new_net eco2_not_index_0]
foreach pin {A B C} net $index_nets {
    connect $index_other $pin $net
}
connect $index_other Y $not_index_0
lassign [take_spare OAI22x1 [list $index_other $data_gate $data_select [driver_of $response_net]]] id_or island
set id_data [new_net eco2_id_data]
connect $id_or A1 $old_data_inverted
connect $id_or B1 $not_index_0
connect $id_or B2 $response_net
connect $id_or Y $id_data
connect $data_gate A3 $id_data
[$old_inverter findITerm Y] disconnect
lappend removed_nets [$old_data getName]
odb::dbNet_destroy $old_data

# No cell may be added, removed, moved or resized.
set end_cells [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]
if {$end_cells ne $start_cells} { error "metal_eco: the edits changed cells" }

# The nets whose pins changed lose their wires; the list goes to the routing step.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $entries $name] && [dict get $entries $name] eq [net_entry $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed $name
}
set handle [open $build_dir/metal_eco_changed.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
set handle [open $build_dir/metal_eco_removed.txt w]
puts $handle [join $removed_nets \n]
close $handle
set handle [open $build_dir/metal_eco_spares.txt w]
puts $handle [join $used_spares \n]
close $handle
puts "metal_eco: [llength $used_spares] spares used, [llength $changed] nets to route again: [lsort $changed]"

write_db $build_dir/metal_eco.odb
write_def $build_dir/metal_eco.def
