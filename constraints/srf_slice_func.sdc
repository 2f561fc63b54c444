# srf_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan shift is timed in its own mode, so the shift enable is held low here.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
set core_io [at_mean_arrival core_clk]

# Requests from the ingress at the west end of the spine
set_input_delay {*}$core_io -max 350 [get_ports req_*]
set_input_delay {*}$core_io -min 0 [get_ports req_*]
set_output_delay {*}$core_io -max 150 [get_ports crd_req]
set_output_delay {*}$core_io -min 0 [get_ports crd_req]

# Returns from the return bus
set_input_delay {*}$core_io -max 350 [get_ports ret_*]
set_input_delay {*}$core_io -min 0 [get_ports ret_*]
set_output_delay {*}$core_io -max 150 [get_ports crd_fill]
set_output_delay {*}$core_io -min 0 [get_ports crd_fill]

# Lines to the gather bus
# The merge point grants one source a cycle by round robin over the valids of its column, and the grant
# comes back as gat_ready in the same cycle. So gat_valid must reach its pin within 150 ps of the clock,
# and gat_ready arrives after those 150 ps and the round trip through the grant.
set_output_delay {*}$core_io -max 1065 [get_ports gat_valid]
set_output_delay {*}$core_io -min 0 [get_ports gat_valid]
set_output_delay {*}$core_io -max 350 [get_ports {gat_tag[*] gat_data[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {gat_tag[*] gat_data[*]}]
set_input_delay {*}$core_io -max 500 [get_ports gat_ready]
set_input_delay {*}$core_io -min 0 [get_ports gat_ready]

# Backend requests and their acknowledgements, through the port register beside the slice
set_output_delay {*}$core_io -max 150 [get_ports -filter "direction == output" bq_*]
set_output_delay {*}$core_io -min 0 [get_ports -filter "direction == output" bq_*]
set_input_delay {*}$core_io -max 150 [get_ports bq_ack*]
set_input_delay {*}$core_io -min 0 [get_ports bq_ack*]

# Configuration, events and the slice reset, through the port register beside the slice
set_input_delay {*}$core_io -max 150 [get_ports {cfg_* rst_n}]
set_input_delay {*}$core_io -min 0 [get_ports {cfg_* rst_n}]
set_output_delay {*}$core_io -max 150 [get_ports evt_*]
set_output_delay {*}$core_io -min 0 [get_ports evt_*]

# Scan, straight from and to the top's south pins
set_input_delay {*}$core_io -max 820 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_io -max 820 [get_ports scan_out[*]]
set_output_delay {*}$core_io -min 0 [get_ports scan_out[*]]

# Minimum input delays by group, counted from the mean clock arrival at the slice's registers in both
# modes. Each is a requirement on the top that drives the slice: flat timing fails where an instance's
# earliest arrival at a group is below it. Derivation: doc/flow.rst, minimum input delays.
set min_input_groups {
    req {req_*} ret_data {ret_data*} ret {ret_valid ret_entry* ret_miss} bq_ack {bq_ack*} cfg {cfg_*}
    rst_n {rst_n} gat_ready {gat_ready} scan {scan_en scan_in*}
}
set min_input_delays {req 17.2 ret_data 30.8 ret 10.1 bq_ack 16 cfg -38.1 rst_n 29 gat_ready 68 scan 29.4}
foreach {group patterns} $min_input_groups {
    set_input_delay {*}$core_io -min [dict get $min_input_delays $group] [get_ports $patterns]
}
