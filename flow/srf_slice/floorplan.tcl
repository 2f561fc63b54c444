# srf_slice floorplan: outline, macros, rows and taps, pins
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/lib/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Outline
# The cells as they stand at placement (after the scan swap, with taps and a buffer at each port other
# than the clock), with the macros, fill the core to the utilization.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
lassign [scan_swap_growth] flop_count scan_growth
set tap_area [master_area [$db findMaster $tap_cell]]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
        incr port_buffers
    }
}
set port_buffer_area [expr {$port_buffers * [master_area [$db findMaster $port_buffer]]}]

proc core_height {area} {
    global width_over_height utilization
    expr {(-$width_over_height + sqrt($width_over_height ** 2 + 4.0 * $area / $utilization)) / 2.0}
}

set placed_area [expr {$cell_area + $scan_growth + $port_buffer_area + $macro_area}]
set height [core_height $placed_area]
set width [expr {$height + $width_over_height}]
set taps [expr {round($height / $row_height) * (2 + int(ceil($width / (2 * $tap_distance))))}]
set placed_area [expr {$placed_area + $taps * $tap_area}]
set height [core_height $placed_area]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round(($height + $width_over_height) / $site_width) * $site_width}]

puts [format "core sized for %.0f%%: %.3f x %.3f um" [expr {100 * $utilization}] $width $height]
lassign $core_frozen width height
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "cells %.1f um2, scan growth %.1f um2 (%d flops), %d port buffers %.1f um2, taps about %d, macros %.1f um2" \
    $cell_area $scan_growth $flop_count $port_buffers $port_buffer_area $taps $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" $width $height \
    $die_width $die_height [expr {$placed_area / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# Two mirrored pairs with their pin edges on a central channel, which carries the fill and read data
# between the macros and the wide registers under the pins. The upper pair is also mirrored about the
# seam, so the address and control pins of all four meet in the middle of the channel. The seam is
# wide enough that snapping the pins to their tracks cannot make the pairs touch. The banks are
# found by master and ordered by name: banks 0 and 1 in the west column, 2 and 3 in the east.
if {[llength $macros] != 4} {
    utl::error FLW 10 "expected four staging-buffer macros, found [llength $macros]"
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set block_width [expr {2 * $macro_width + $macro_channel}]
set west_x [expr {$core_margin + ($width - $block_width) / 2.0}]
set east_x [expr {$west_x + $macro_width + $macro_channel}]
set seam_y [expr {$core_margin + $height - $macro_north_gap - $macro_halo - $macro_height}]
set lower_y [expr {$seam_y - $macro_seam - $macro_height}]

set slots [list \
    [list $west_x $seam_y R180] \
    [list $west_x $lower_y MY] \
    [list $east_x $seam_y MX] \
    [list $east_x $lower_y R0]]
foreach inst $macros slot $slots {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# Halos
# The rows are cut around each macro, and a placement blockage over the same halo keeps global
# placement out of it too.
foreach inst $macros {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# Every signal pin is on the north edge, which faces the spine, in the order of the spine's units from
# west to east: ingress, return bus, the port register's configuration, events, reset and scan with the
# clock in the middle, then the gather bus and the backend requests for the arbiter at the east end.
# Consecutive pins alternate between M3 and M5, each on its own tracks, and every bus is in bit order.
set pin_groups {
    {req_valid req_op req_key req_tag crd_req}
    {ret_valid ret_entry ret_miss crd_fill}
    {ret_data}
    {rst_n cfg_throttle cfg_age_tick cfg_age_limit}
    {evt_hint_alloc evt_hint_drop_dup evt_hint_drop_full evt_hint_drop_throttle evt_read_staged}
    {clk}
    {evt_read_inflight evt_read_demand evt_invalidate evt_age_cancel evt_throttle_cancel evt_return_drop}
    {scan_en scan_in scan_out}
    {gat_data}
    {gat_valid gat_tag gat_ready}
    {bq_valid bq_kind bq_urgent bq_id bq_key bq_promote bq_promote_entry}
    {bq_ack bq_ack_issued bq_ack_spec bq_ack_entry}
}

proc port_bits {port} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

proc on_track {layer x} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    microns [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]
}

set pins {}
foreach group $pin_groups {
    foreach port $group {
        set bits [port_bits $port]
        if {![llength $bits]} {
            utl::error FLW 11 "no port $port for the pin plan"
        }
        lappend pins {*}$bits
    }
}
set signal_pins [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $pins] != [llength $signal_pins] || [llength [lsort -unique $pins]] != [llength $pins]} {
    utl::error FLW 12 "the pin plan places [llength $pins] pins for [llength $signal_pins] signal ports"
}

set pin_widths {M3 0.018 M5 0.024}
set pin_step [expr {($die_width - 2 * $pin_edge_keepout) / [llength $pins]}]
set index 0
foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set x [on_track $layer [expr {$pin_edge_keepout + ($index + 0.5) * $pin_step}]]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list [dict get $pin_widths $layer] $pin_length] -force_to_die_boundary -placed_status
    incr index
}
puts [format "%d pins on the north edge, %.3f um apart, %.3f um apart on each layer" \
    [llength $pins] $pin_step [expr {2 * $pin_step}]]

save_stage $stage_dir 1_floorplan
