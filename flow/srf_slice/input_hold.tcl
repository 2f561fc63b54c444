# srf_slice: worst hold slack of each group of inputs at their minimum input delays, with the tree built
# and before any hold repair, and the worst return-data path in full. The figure at which the slice pads
# none of a group's bits is its minimum input delay less its worst slack plus the repair margin.
source $::env(REPO)/flow/srf_slice/setup.tcl
source $::env(REPO)/flow/srf_slice/report.tcl
if {[info exists ::env(SLICE_SPEF)]} {
    read_spef $::env(SLICE_SPEF)
} else {
    estimate_parasitics -placement
}

set text [read [set sdc [open $repo/$::env(SLICE_SDC)]]]
close $sdc
regexp {\nset min_input_groups \{(.*?)\n\}} $text -> groups
regexp {\nset min_input_delays \{([^\}]*)\}} $text -> budgets

set out [open $::env(INPUT_HOLD_OUT) w]
puts $out [join {group minimum worst_slack pads_none_at endpoint} \t]
dict for {group patterns} $groups {
    set path [lindex [find_timing_paths -from [get_ports $patterns] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out [join [list $group [dict get $budgets $group] none none none] \t]
        continue
    }
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list $group [dict get $budgets $group] [format %.1f $slack] \
        [format %.1f [expr {[dict get $budgets $group] - $slack + $hold_margin}]] $end] \t]
}
close $out
puts [format "input hold: worst hold slack of the slice %.1f ps" [worst_slack -min]]
report_checks -from [get_ports [dict get $groups ret_data]] -path_delay min -fields {slew cap} -digits 1 \
    -format full_clock_expanded
