# srf_slice finish: fillers in every gap of the rows, and the final DEF and netlist
source $::env(REPO)/flow/srf_slice/setup.tcl

set reports $stage_dir/reports
file mkdir $reports

filler_placement $filler_cells
global_connect
check_placement -verbose
report_floorplan_figures $reports/6_3_finish.area.rpt

save_stage $stage_dir 6_3_finish
