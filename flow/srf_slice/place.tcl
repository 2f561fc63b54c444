# srf_slice placement, one step a session: global, repair, detail
source $::env(REPO)/flow/srf_slice/setup.tcl

set block [ord::get_db_block]
set step $::env(PLACE_STEP)
set reports $stage_dir/reports
file mkdir $reports

proc report_placed_timing {name} {
    global reports
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
    set worst [worst_slack -max]
    set total [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $worst $total $hold]
    report_design_area
}

switch $step {
    global {
        # Global placement
        global_placement -timing_driven -density $place_density
        report_placed_timing 4_2_global
        save_stage $stage_dir 4_2_global

        # Equivalence copy of the netlist
        # The stitched chains drive the scan outputs, which the RTL ties low, so the proof is made on a
        # copy without them.
        foreach bterm [$block getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
        write_verilog $stage_dir/4_2_global_equiv.v
    }
    repair {
        # Port buffers
        # Every switching port gets a buffer, so the top sees one cell at each pin. buffer_ports passes over
        # the scan enable under case analysis, so that port's buffer is put in by hand, and repair then builds
        # its tree.
        buffer_ports -inputs -outputs -buffer_cell $port_buffer
        insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port_buffer \
            -net_name scan_en_tree

        # Slew, capacitance and fanout
        estimate_parasitics -placement
        repair_design
        report_placed_timing 4_3_repair
        save_stage $stage_dir 4_3_repair
    }
    detail {
        # Legal placement
        detailed_placement
        optimize_mirroring
        check_placement -verbose
        report_placed_timing 4_4_placed
        report_floorplan_figures $reports/4_4_placed.area.rpt
        save_stage $stage_dir 4_4_placed
    }
}
