# Stage timing of the slice in every scene of the session: each corner, and each mode where both are loaded

proc report_stage_timing {name} {
    global reports
    set lines {}
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        report_checks -scenes $scene_name -path_delay max -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/$name.$scene_name.setup.rpt
        report_checks -scenes $scene_name -path_delay min -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $reports/$name.$scene_name.hold.rpt
        lappend lines [format "%s %-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $name \
            $scene_name [worst_slack -scene $scene_name -max] [total_negative_slack -scene $scene_name -max] \
            [worst_slack -scene $scene_name -min] [total_negative_slack -scene $scene_name -min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
    set channel [open $reports/$name.summary.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_design_area
}
