# srf_slice macro paths of the routed slice at one corner: inputs, read data, the macro gate's enable, clock arrivals
source $::env(REPO)/flow/srf_slice/setup.tcl
read_spef $stage_dir/views_$corner.spef
set out $::env(MACRO_PATHS_OUT)

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
set lines [list [format "%-4s %-10s %10s %10s" $corner group "setup ps" "hold ps"]]

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# Inputs and outputs of the macros
foreach {group pins} {address addr_in* data wd_in* write we_in enable ce_in} {
    set to [get_pins -of_objects $macros -filter "lib_pin_name =~ $pins"]
    lappend lines [format "%-4s %-10s %10s %10s" $corner $group [worst max -to $to] [worst min -to $to]]
}
set from [get_pins -of_objects $macros -filter "lib_pin_name =~ rd_out*"]
lappend lines [format "%-4s %-10s %10s %10s" $corner "read data" [worst max -from $from] [worst min -from $from]]

# Enable of the macro gate
set gates [get_cells -hierarchical *u_macro_gate*]
set enable [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
if {[llength $enable] > 0} {
    lappend lines [format "%-4s %-10s %10s %10s" $corner "gate ENA" [worst max -to $enable] [worst min -to $enable]]
}

# Clock arrivals at the macros against the registers
set registers [all_registers -clock_pins]
set sum 0.0
foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $registers]}]
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == clk"] {
    lappend lines [format "%-4s %-10s %s arrival %.1f ps, register mean %.1f ps" $corner clock \
        [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
}

report_checks -path_delay max -to [get_pins -of_objects $macros -filter "lib_pin_name =~ *_in*"] -digits 1 \
    > $out/$corner.inputs_setup.rpt
report_checks -path_delay min -to [get_pins -of_objects $macros -filter "lib_pin_name =~ *_in*"] -digits 1 \
    > $out/$corner.inputs_hold.rpt
report_checks -path_delay max -from $from -digits 1 > $out/$corner.read_setup.rpt
if {[llength $enable] > 0} {
    report_checks -path_delay max -to $enable -digits 1 > $out/$corner.gate_setup.rpt
}
set channel [open $out/$corner.tsv w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
