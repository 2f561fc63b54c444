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
        repair_timing -hold -hold_margin $hold_margin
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
