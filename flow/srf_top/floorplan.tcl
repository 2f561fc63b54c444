# srf_top floorplan: two rows of four slices around the spine, pins by interface
source $::env(TOP_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Outline from the slice's own size
set slice [[ord::get_db] findMaster srf_slice]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

set margin 10.0
set channel 10.0
set spine 84.0
set die_width [expr {2 * $margin + 4 * $slice_width + 3 * $channel}]
set die_height [expr {2 * $margin + 2 * $slice_height + $spine}]
set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]

# The core stops four rows inside the die, so that edge pins keep clear of the rails.
set core_inset 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "outline %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]

# Slices
# South row in R0 and north row in MX, so that every slice has its pin edge on the spine.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$margin + $column * ($slice_width + $channel)}]
    place_macro -macro_name u_slice_$column -location [list $x $margin] -orientation R0
    place_macro -macro_name u_slice_[expr {$column + 4}] -location [list $x $spine_top] -orientation MX
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# Welltaps
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Pins
# Each pin sits on a track of its layer. Consecutive bits alternate between two layers, so each
# layer carries every second bit, in bit order along the edge.
proc bits {ports} {
    set names {}
    foreach port $ports {
        set found [lsort -dictionary [lmap pin [get_ports $port] {get_full_name $pin}]]
        set buses {}
        foreach name $found {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend buses $bus $bit
            } else {
                lappend names $name
            }
        }
        dict for {bus indices} $buses {
            foreach bit [lsort -integer $indices] { lappend names "$bus\[$bit\]" }
        }
    }
    return $names
}

proc track {layer direction position} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set wanted [expr {round($position * $::dbu)}]
    um [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
}

proc place_row {names edge start stride layers} {
    set sizes {M4 {0.192 0.024} M6 {0.256 0.032} M5 {0.024 0.192} M7 {0.032 0.256}}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [expr {$start + $index * $stride}]
        switch $edge {
            west  { set location [list 0 [track $layer y $along]] }
            east  { set location [list $::die_width [track $layer y $along]] }
            south { set location [list [track $layer x $along] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [dict get $sizes $layer] -force_to_die_boundary
        incr index
    }
    return [expr {$start + $index * $stride}]
}

# West: requests and backend returns across the spine's band
set west [bits {m2s_valid m2s_ready m2s_req bret_valid bret_ready bret_miss bret_id bret_data}]
set band_start [expr {$spine_bottom + 1.0}]
set stride [expr {($spine - 2.0) / [llength $west]}]
place_row $west west $band_start $stride {M4 M6}

# East: backend requests and DRS
set east [bits {breq_valid breq_credit breq_req drs_valid drs_ready drs_tag drs_data}]
set stride [expr {($spine - 2.0) / [llength $east]}]
place_row $east east $band_start $stride {M4 M6}

# South: clk over the middle channel, with AXI4-Lite and the west slices' chains to its west, and the
# resets, the top's chains and the east slices' chains to its east. Each slice's chains sit on the side
# of its column, because their outputs have the port budget of the functional mode too.
proc chains {first last} {
    set names {}
    foreach port {scan_in scan_out} {
        for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$port\[$bit\]" }
    }
    return $names
}
proc slice_chains {slices} {
    set names {}
    foreach slice $slices {
        lappend names {*}[chains [expr {20 * $slice}] [expr {20 * $slice + 19}]]
    }
    return $names
}
set south_west [concat [slice_chains {0 4 1 5}] [bits {axil_awvalid axil_awready axil_awaddr axil_wvalid
    axil_wready axil_wdata axil_wstrb axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready
    axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp}]]
set south_east [concat [bits {core_rst_n ctl_rst_n ctl_phase scan_en}] [chains 160 193] [slice_chains {2 6 3 7}]]
set stride 0.192
set middle [expr {$die_width / 2.0}]
set start [expr {$middle - ([llength $south_west] + 0.5) * $stride}]
place_row $south_west south $start $stride {M5 M7}
place_pin -pin_name clk -layer M7 -location [list [track M7 x $middle] 0] -pin_size {0.032 0.256} \
    -force_to_die_boundary
place_row $south_east south [expr {$middle + $stride}] $stride {M5 M7}

source $::env(TOP_FLOW)/scan_replace.tcl

# Demand tag table at the east end
# The table has few wires to the rest (a write port from the arbiter and a read port to the DRS stage),
# so the placer would leave its 2,048 flops wherever there is room, which is the centre of the spine,
# where the return and gather register stages sit. A region keeps it east of the last column's middle.
set region [odb::dbRegion_create $block tag_table]
set slice_3 [[$block findInst u_slice_3] getBBox]
odb::dbBox_create $region [expr {([$slice_3 xMin] + [$slice_3 xMax]) / 2}] [$slice_3 yMax] \
    [expr {[[$block getDieArea] xMax] - round($margin * $dbu)}] [[[$block findInst u_slice_7] getBBox] yMin]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region tag_table]
foreach inst [$block getInsts] {
    if {[string match {u_tag_table.*} [$inst getName]]} { $group addInst $inst }
}
puts "tag table region: [llength [$group getInsts]] cells"

write_db $::env(TOP_OUT)/2_1_floorplan.odb
write_def $::env(TOP_OUT)/2_1_floorplan.def
