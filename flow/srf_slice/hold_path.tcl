# srf_slice: one return-data hold path at FF, stage by stage, on one stage's database with one kind of
# parasitics (HOLD_PATH_WIRES: placement, global or a SPEF file) in a session of one corner or of the
# repairs' two (CORNERS). It prints the input delay's reference pin and its early arrival, the port net and
# buffer, and the capture clock behind the line gate, so that the estimate and the extraction can be set
# side by side (doc/flow.rst, minimum input delays).
source $::env(REPO)/flow/srf_slice/setup.tcl
source $::env(REPO)/flow/srf_slice/report.tcl

set wires $::env(HOLD_PATH_WIRES)
switch -glob $wires {
    placement { estimate_parasitics -placement }
    global {
        set_global_routing_layer_adjustment $signal_layers $routing_adjustment
        global_route
        estimate_parasitics -global_routing
    }
    default { read_spef $wires }
}

set bit $::env(HOLD_PATH_BIT)
set port [get_ports "ret_data\[$bit\]"]
set capture [get_pins "u_staging.line_data_1\[$bit\]\$_DFF_P_/D"]
set scene [expr {$several ? "-scenes FF" : ""}]

puts "hold path: $::env(PREVIOUS), wires $wires, corners $corners"
# The reference pin that the constraints chose when they were read, and the one that they would choose now
set reference [at_mean_arrival core_clk]
puts "hold path: reference now [lrange $reference 0 2] [expr {[llength $reference] > 3 ? [get_full_name [lindex $reference 3]] : ""}]"
foreach lib_corner $corners {
    puts [format "hold path: mean clock arrival %s %.1f ps" $lib_corner \
        [expr {$several ? [mean_clock_arrival core_clk $lib_corner] : [mean_clock_arrival core_clk]}]]
}
report_checks -from $port -to $capture -path_delay min {*}$scene -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 1
report_checks -from $port -to $capture -path_delay min {*}$scene -fields {slew cap} -digits 1

# Every return-data endpoint's worst hold slack at FF, for comparison between sessions
if {[info exists ::env(HOLD_PATH_TSV)]} {
    set out [open $::env(HOLD_PATH_TSV) w]
    foreach path [find_timing_paths -from [get_ports ret_data*] -path_delay min {*}$scene \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $out [join [list [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]] \t]
    }
    close $out
}
