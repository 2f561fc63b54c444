# Stage reports: slack in each mode and corner, limits, area, and the worst paths to a file

proc scene_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc stage_reports {stage} {
    set out $::env(TOP_OUT)
    report_design_area
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            puts [format "%s %-8s setup %8s  hold %8s" $stage $scene [scene_slack $scene max] [scene_slack $scene min]]
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $out/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $out/${stage}_hold.rpt
}
