# Estimated abstract of srf_slice (LEF and Liberty) from its RTL port list, for the top's floorplan and timing
# until the slice's own views exist. Run with tclsh: slice_estimate.tcl RTL WIDTH HEIGHT OUTDIR
# Every figure in the generated views is an estimate.

lassign $argv rtl width height outdir
file mkdir $outdir

# Ports in declaration order
set ports {}
set text [read [set channel [open $rtl]]]
close $channel
foreach line [split $text \n] {
    if {[regexp {^\s*(input|output)\s+wire\s+(\[(\d+):(\d+)\]\s+)?(\w+)} $line -> direction - msb lsb name]} {
        if {$msb eq ""} {
            lappend ports [list $name $direction 1 ""]
        } else {
            lappend ports [list $name $direction [expr {$msb - $lsb + 1}] $msb]
        }
    }
}

# Signal bits in the pin order of the slice's floorplan, west to east along its spine edge
set pin_order {req_valid req_op req_key req_tag crd_req ret_valid ret_entry ret_miss crd_fill ret_data
    rst_n cfg_throttle cfg_age_tick cfg_age_limit evt_hint_alloc evt_hint_drop_dup evt_hint_drop_full
    evt_hint_drop_throttle evt_read_staged clk evt_read_inflight evt_read_demand evt_invalidate
    evt_age_cancel evt_throttle_cancel evt_return_drop scan_en scan_in scan_out gat_data gat_valid gat_tag
    gat_ready bq_valid bq_kind bq_urgent bq_id bq_key bq_promote bq_promote_entry bq_ack bq_ack_issued
    bq_ack_spec bq_ack_entry}
set bits {}
foreach wanted $pin_order {
    set port [lsearch -inline -index 0 $ports $wanted]
    if {$port eq ""} { error "slice estimate: no port $wanted in $rtl" }
    lassign $port name direction count msb
    if {$msb eq ""} {
        lappend bits [list $name $direction]
    } else {
        for {set bit 0} {$bit < $count} {incr bit} {
            lappend bits [list "$name\[$bit\]" $direction]
        }
    }
}
if {[llength $bits] != [llength [lsort -unique -index 0 $bits]] || [llength $pin_order] != [llength $ports]} {
    error "slice estimate: the pin order does not cover the port list of $rtl"
}

# Pins on the north edge, alternating M3 and M5, each on its own track grid
set layers {M3 M5}
set pitches {0.036 0.048}
set offsets {0.009 0.012}
set widths {0.018 0.024}
set pin_length 0.288
set edge_keep 1.0
set step [expr {($width - 2 * $edge_keep) / [llength $bits]}]

set lef [open $outdir/srf_slice.lef w]
puts $lef "# Estimated abstract of srf_slice, written by flow/srf_top/slice_estimate.tcl"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO srf_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN srf_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

set index 0
foreach bit $bits {
    lassign $bit name direction
    set layer_index [expr {$index % 2}]
    set pitch [lindex $pitches $layer_index]
    set offset [lindex $offsets $layer_index]
    set wanted [expr {$edge_keep + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($wanted - $offset) / $pitch) * $pitch}]
    set half [expr {[lindex $widths $layer_index] / 2.0}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT"
    puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [lindex $layers $layer_index] \
        [expr {$x - $half}] [expr {$height - $pin_length}] [expr {$x + $half}] $height]
    puts $lef "    END\n  END $name"
    incr index
}

# Supply stripes on M6 across the whole slice
set stripe_width 0.288
set stripe_pitch 2.7
set stripes {VDD {} VSS {}}
for {set y 1.0; set net 0} {$y + $stripe_width < $height - 1.0} {set y [expr {$y + $stripe_pitch}]; incr net} {
    dict lappend stripes [lindex {VDD VSS} [expr {$net % 2}]] $y
}
foreach net {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
    foreach y [dict get $stripes $net] {
        puts $lef [format "      LAYER M6 ;\n        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $stripe_width}]]
    }
    puts $lef "    END\n  END $net"
}

# Blockages: M1 to M5 up to the pin strip, M6 between the supply stripes
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width [expr {$height - $pin_length - 0.2}]]
}
puts $lef "    LAYER M6 ;"
set all_stripes [lsort -real [concat [dict get $stripes VDD] [dict get $stripes VSS]]]
set below 0.0
foreach y $all_stripes {
    if {$y - 0.1 > $below} {
        puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $below $width [expr {$y - 0.1}]]
    }
    set below [expr {$y + $stripe_width + 0.1}]
}
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $below $width $height]
puts $lef "  END\nEND srf_slice\n\nEND LIBRARY"
close $lef

# Liberty: registers at every signal pin behind an estimated clock insertion of the slice
set setup 50
set hold 30
set clock_to_output 250
set input_cap 1.0

set lib [open $outdir/srf_slice.lib w]
puts $lib "/* Estimated timing view of srf_slice, written by flow/srf_top/slice_estimate.tcl */"
puts $lib "library (srf_slice_estimate) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1,ff);
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  default_max_transition : 320;"
set types {}
foreach port $ports {
    lassign $port name direction count msb
    if {$msb ne "" && $count ni $types} {
        lappend types $count
        puts $lib "  type (bus_$count) \{ base_type : array; data_type : bit; bit_width : $count;\
            bit_from : $msb; bit_to : 0; downto : true; \}"
    }
}
puts $lib [format "  cell (srf_slice) \{\n    area : %.3f;\n    is_macro_cell : true;\n    dont_touch : true;" \
    [expr {$width * $height}]]
foreach port $ports {
    lassign $port name direction count msb
    set group [expr {$msb eq "" ? "pin ($name)" : "bus ($name)"}]
    puts $lib "    $group \{"
    if {$msb ne ""} { puts $lib "      bus_type : bus_$count;" }
    puts $lib "      direction : $direction;"
    if {$name eq "clk"} {
        puts $lib "      clock : true;\n      capacitance : 2.0;\n    \}"
        continue
    }
    if {$direction eq "input"} {
        puts $lib "      capacitance : $input_cap;"
        foreach {type value} [list setup_rising $setup hold_rising $hold] {
            puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $type;"
            puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}"
            puts $lib "        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}"
        }
    } else {
        puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
        puts $lib "        cell_rise (scalar) \{ values (\"$clock_to_output\"); \}"
        puts $lib "        cell_fall (scalar) \{ values (\"$clock_to_output\"); \}"
        puts $lib "        rise_transition (scalar) \{ values (\"20\"); \}"
        puts $lib "        fall_transition (scalar) \{ values (\"20\"); \}\n      \}"
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib
puts "srf_slice estimate: [llength $bits] signal pins, $width x $height um, in $outdir"
