# srf_top placement: global placement, scan stitching, repair and detailed placement
source $::env(TOP_FLOW)/setup.tcl
set out $::env(TOP_OUT)

# The shift enable is left free in the flow, so that repair gives it a buffer tree and sees the shift
# paths. Its own paths belong to the shift mode, where the port has 5 ns, so setup repair passes them by.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The top's cells take a few percent of the free area, so the target density only sets how far
# they may spread along the spine.
set density 0.35

# First placement, for the chains
global_placement -density $density
write_def $out/3_1_global.def

source $::env(TOP_FLOW)/scan_stitch.tcl

# Placement with the chains
global_placement -density $density -timing_driven -routability_driven
write_def $out/3_2_stitched.def

# The tag table's region has served global placement. It goes now, because repair buffers join no
# group and the legalizer would push them out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
write_def $out/3_3_resized.def

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/3_4_placed.odb
write_def $out/3_4_placed.def

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $out/3_4_placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
