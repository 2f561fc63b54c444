# srf_top clock tree: one tree from clk to the slices and the top's registers, then repair with the tree built
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/reports.tcl
set out $::env(TOP_OUT)

estimate_parasitics -placement

# Tree
# The skew bound keeps the registers of every port path within the port check's window around the mean
# arrival. The slices are sinks like the registers, and their clk pins are clocked early by the insertion
# delay that their timing views give. A slice's clk pin can load its driver with several hundred fF (the
# placed slice's view counts every flop), so the list goes up to BUFx24. The registers behind the west
# ports then move to an early branch of their own (early_clock.tcl).
set max_skew 50
bounded_clock_tree $max_skew \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
source $::env(TOP_FLOW)/early_clock.tcl
source [file dirname $::env(TOP_FLOW)]/lib/scan_reorder.tcl
reorder_scan_chains 160 193 {{^u_reset\.(core|ctl)_sync\[0\]}}
write_def $out/4_1_tree.def

# Constraints on the built tree
# The port budgets now count from a register at the mean arrival, and ctl_clk takes its source latency
# from the propagated tree up to the divider's clock gate.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
}
set_mode func
estimate_parasitics -placement

report_clock_skew -scenes func_SS
report_clock_latency -scenes func_SS -include_internal_latency
foreach column {0 1 2 3 4 5 6 7} {
    report_arrival -scene func_SS u_slice_$column/clk
}
stage_reports 4_1_tree

# Repair
# Setup and hold are repaired together over both modes at both corners. The hold margin is kept small,
# because a margin of 5 ps put a buffer on most scan hops between two leaves of the tree, and that many
# sit in the crowded east half of the spine.
repair_design
repair_timing -setup -setup_margin 10
repair_missed_hold 2

# Legal placement
detailed_placement
check_placement -verbose
write_db $out/4_1_cts.odb
write_def $out/4_1_cts.def

# Reports
estimate_parasitics -placement
stage_reports 4_1_cts
