# Floorplan, pins, macros and keep-outs

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_object [$lib findSite $site] }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
    set core_height [expr {$row_height * round($core_width * $aspect_ratio / $row_height)}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Orientation that turns a master's pins to the wanted face, without rotation, so that the
# macro's M4 rails stay horizontal under the M5 straps.
proc orientation_facing {master face} {
    set native [pin_face $master]
    if {$native eq $face} { return R0 }
    if {"$native$face" in {WE EW}} { return MY }
    if {"$native$face" in {SN NS}} { return MX }
    error "[$master getName] has its pins on $native and can't face $face unrotated"
}

proc place_macro_at {inst x y face} {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orientation_facing $master $face]
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# lane bands: a quarter of the height each, XI to YQ from south to north
set band_height [expr {$core_height / [llength $lanes]}]
foreach lane $lanes {
    dict set lane_band_center $lane [expr {$core_y0 + ([lsearch $lanes $lane] + 0.5) * $band_height}]
}

# Capture buffers: one per lane band, just east of the capture strip, pins toward the strip.
foreach {lane inst} [capture_buffers $block] {
    lassign [macro_size $inst] width height
    set x [expr {$core_x0 + $lane_buffer_offset}]
    set y [expr {[dict get $lane_band_center $lane] - $height / 2}]
    place_macro_at $inst $x $y [dict get $macro_pin_faces [[$inst getMaster] getName]]
}

# FFT banks: one column on the east edge, X banks from the south, Y banks from the north
set banks [bank_polarizations $block]
foreach polarization {x y} {
    set step 0.0
    foreach inst [dict get $banks $polarization] {
        lassign [macro_size $inst] width height
        set x [expr {$core_x1 - $width}]
        if {$polarization eq "x"} {
            set y [expr {$core_y0 + $step}]
        } else {
            set y [expr {$core_y1 - $height - $step}]
        }
        place_macro_at $inst $x $y [dict get $macro_pin_faces [[$inst getMaster] getName]]
        set step [expr {$step + $height + 2 * $macro_halo}]
    }
}

# The east edge's middle, between the two halves of the bank column, takes the record port pins.
set south_top 0.0
foreach inst [dict get $banks x] {
    set south_top [expr {max($south_top, [microns [[$inst getBBox] yMax]])}]
}
set north_bottom $core_y1
foreach inst [dict get $banks y] {
    set north_bottom [expr {min($north_bottom, [microns [[$inst getBBox] yMin]])}]
}

# Pilot and peak stores back to back in the center: the pilot store faces the engines' multiply
# logic, the peak store faces the peak search and record port in the east middle band.
set pilot_store [lindex [instances_of $block fakeram_256x64] 0]
set peak_store [lindex [instances_of $block fakeram7_128x64] 0]
lassign [macro_size $pilot_store] pilot_width pilot_height
lassign [macro_size $peak_store] peak_width peak_height
set island_width [expr {$pilot_width + 2 * $macro_halo + $peak_width}]
set pilot_x [expr {$core_x0 + ($core_width - $island_width) / 2}]
set peak_x [expr {$pilot_x + $pilot_width + 2 * $macro_halo}]
set middle [expr {$core_y0 + $core_height / 2}]
place_macro_at $pilot_store $pilot_x [expr {$middle - $pilot_height / 2}] [dict get $macro_pin_faces fakeram_256x64]
place_macro_at $peak_store $peak_x [expr {$middle - $peak_height / 2}] [dict get $macro_pin_faces fakeram7_128x64]

# Pins of one interface in the given order along an edge, the pin at center_index on center.
proc place_pin_group {edge names center center_index {pitch 0}} {
    global pin_pitch horizontal_pin_layer vertical_pin_layer die_x1 die_y1
    if {$pitch == 0} { set pitch $pin_pitch }
    set index 0
    foreach name $names {
        set offset [expr {($index - $center_index) * $pitch}]
        switch $edge {
            W { set layer $horizontal_pin_layer; set location [list 0 [expr {$center + $offset}]] }
            E { set layer $horizontal_pin_layer; set location [list $die_x1 [expr {$center + $offset}]] }
            S { set layer $vertical_pin_layer; set location [list [expr {$center + $offset}] 0] }
            N { set layer $vertical_pin_layer; set location [list [expr {$center + $offset}] $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# lane pins: a quarter of the west edge each, XI to YQ from south to north, clock in the middle
foreach lane $lanes {
    set band_center [dict get $lane_band_center $lane]
    set data [bus lane_${lane}_data 32]
    set names [concat [lrange $data 0 15] lane_${lane}_sync lclk_$lane [lrange $data 16 31]]
    place_pin_group W $names $band_center 17
}

# AXI4-Lite on the north edge, its clock in the middle
set axi_names [concat \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    axi_clk axi_aresetn irq \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
place_pin_group N $axi_names [expr {$core_x0 + $core_width / 2}] [lsearch $axi_names axi_clk]

# record port in the middle of the east edge, core clock and reset beside it
set record_data [bus est_data 64]
set record_names [concat [lrange $record_data 0 31] est_valid core_clk core_rst_n est_ready [lrange $record_data 32 63]]
set track [microns [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitch]]
set gap [expr {$north_bottom - $south_top - 4 * $macro_halo}]
set record_pitch [expr {min($pin_pitch, $track * floor($gap / [llength $record_names] / $track))}]
if {$record_pitch < 2 * $track} {
    error [format "the bank column leaves %.1f um between its halves, too little for the record pins" $gap]
}
place_pin_group E $record_names [expr {($south_top + $north_bottom) / 2}] [lsearch $record_names core_clk] $record_pitch

# scan ports on the south edge
set scan_names [concat [bus scan_in 16] scan_mode scan_en [bus scan_out 16]]
place_pin_group S $scan_names [expr {$core_x0 + $core_width / 2}] 16

# keep-outs: no cells within a halo of any macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [um $core_x0])}] [expr {max([$box yMin] - $halo, [um $core_y0])}] \
        [expr {min([$box xMax] + $halo, [um $core_x1])}] [expr {min([$box yMax] + $halo, [um $core_y1])}]
}

# capture strips: each lane's pin flops stay within a few um of its pins
foreach lane $lanes {
    set flops [capture_flops $block $lane]
    if {![llength $flops]} { error "lane $lane has no capture flops on its pins" }
    set center [dict get $lane_band_center $lane]
    set half_span [expr {$lane_strip_height / 2}]
    set region [odb::dbRegion_create $block lane_${lane}_capture]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $core_x0] [um [expr {$center - $half_span}]] \
        [um [expr {$core_x0 + $lane_strip_width}]] [um [expr {$center + $half_span}]]
    foreach inst $flops {
        $region addInst $inst
    }
    puts "floorplan: lane $lane keeps [llength $flops] capture flops in its strip"
}

# The chip's buses own every third M7 track: an obstruction over each keeps the block's metal off.
set tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $tech_layer]
set half_width [expr {[$tech_layer getWidth] / 2}]
set index 0
foreach x [$grid getGridX] {
    if {($index - $reserved_track_first) % $reserved_track_every == 0} {
        odb::dbObstruction_create $block $tech_layer [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [um $die_y1]
    }
    incr index
}

# taps, and rows cut back around the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
