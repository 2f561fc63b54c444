# srf_top routing on M2 to M7: global route with repair, or detailed route, by TOP_ROUTE_STEP
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/reports.tcl
set out $::env(TOP_OUT)

# M8 and M9 carry the supply grid and the bumps alone.
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(TOP_ROUTE_STEP) eq "global"} {

    # Global route
    # A quarter of every layer stays in reserve for the detailed router, as at placement. The route must
    # end with no overflow, since detailed routing is judged only on a clean global route.
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion -verbose -congestion_report_file $out/5_1_grt_congestion.rpt
    source $::env(TOP_FLOW)/spine_crossings.tcl

    # Repair on the global routes
    estimate_parasitics -global_routing
    stage_reports 5_1_routed
    global_route -start_incremental

    # Early branch, trimmed again on the global routes
    # The routes load the long trunk less than the placement's estimate does, which put the branch up to 20 ps
    # further ahead at SS.
    source $::env(TOP_FLOW)/early_trim.tcl
    early_trim 55.0 3.0 1
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin 5
    repair_missed_hold 2
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_repaired.rpt
    check_placement -verbose

    # Antennas
    # The ASAP7 technology LEF states no antenna rules, so this is expected to find nothing.
    if {[check_antennas -report_file $out/5_1_grt_antenna.rpt] > 0} {
        repair_antennas
        check_antennas -report_file $out/5_1_grt_antenna_repaired.rpt
    }

    write_guides $out/5_1_grt.guide
    write_db $out/5_1_grt.odb
    write_def $out/5_1_grt.def

    estimate_parasitics -global_routing
    stage_reports 5_1_grt

} else {

    # Detailed route
    detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1
    set markers [mend_route]
    puts "router markers left: $markers"
    puts "wiring faults: [wiring_faults]"

    write_db $out/5_2_route.odb
    write_def $out/5_2_route.def

    estimate_parasitics -global_routing
    stage_reports 5_2_route
}
