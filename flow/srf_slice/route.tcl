# srf_slice routing, one step a session: global route with its repairs, then detailed route
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/srf_slice/report.tcl

set block [ord::get_db_block]
set step $::env(ROUTE_STEP)
set reports $stage_dir/reports
file mkdir $reports

switch $step {
    global {
        # Global route
        set_global_routing_layer_adjustment $signal_layers $routing_adjustment
        global_route -congestion_report_file $reports/6_1_groute.congestion.rpt
        estimate_parasitics -global_routing
        report_stage_timing 6_1_before

        # Repair on the global routes
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        # Slew and load once more, with the scan enable free for the moment. Both modes hold it by case
        # analysis, so no repair timed its tree, which the setup repair rebuffers; sign-off times its slew
        # all the same, and read an INVx1 with ten loads at 333 ps against 320 ps at SS
        # (runs/slice-10-estimate.rst).
        foreach mode {func shift} {
            set_mode $mode
            unset_case_analysis [get_ports scan_en]
        }
        set_mode func
        repair_design -slew_margin $limit_margin -cap_margin $limit_margin
        set_mode func
        set_case_analysis 0 [get_ports scan_en]
        set_mode shift
        set_case_analysis 1 [get_ports scan_en]
        set_mode func
        repair_missed_hold $hold_margin
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/6_1_groute.congestion.rpt
        check_placement -verbose

        # Antennas
        check_antennas -report_file $reports/6_1_groute.antenna.rpt

        estimate_parasitics -global_routing
        report_stage_timing 6_1_groute
        report_floorplan_figures $reports/6_1_groute.area.rpt
        save_stage $stage_dir 6_1_groute
    }
    detail {
        # Detailed route
        detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer $top_routing_layer -output_drc $reports/6_2_route.drc.rpt
        check_antennas -report_file $reports/6_2_route.antenna.rpt
        save_stage $stage_dir 6_2_route
    }
}
