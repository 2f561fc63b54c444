# srf_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Every register shifts, the gated ones too, because each clock gate passes the clock while the shift
# enable is high.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging-buffer macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, from the top's scan budget plus the route to the slice
set scan_io [at_mean_arrival scan_clk]
set_input_delay {*}$scan_io -max 5250 [all_inputs -no_clocks]
set_input_delay {*}$scan_io -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_io -max 5250 [all_outputs]
set_output_delay {*}$scan_io -min 0 [all_outputs]

# Minimum input delays by group, counted from the mean clock arrival at the slice's registers in both
# modes. Each is a requirement on the top that drives the slice: flat timing fails where an instance's
# earliest arrival at a group is below it. Derivation: doc/flow.rst, minimum input delays.
set min_input_groups {
    req {req_*} ret_data {ret_data*} ret {ret_valid ret_entry* ret_miss} bq_ack {bq_ack*} cfg {cfg_*}
    rst_n {rst_n} gat_ready {gat_ready} scan {scan_en scan_in*}
}
set min_input_delays {req 17.2 ret_data 30.8 ret 10.1 bq_ack 16 cfg -38.1 rst_n 29 gat_ready 68 scan 29.4}
foreach {group patterns} $min_input_groups {
    set_input_delay {*}$scan_io -min [dict get $min_input_delays $group] [get_ports $patterns]
}
