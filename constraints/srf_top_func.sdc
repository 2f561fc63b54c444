# srf_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Control clock
# Generated at the output of the divider's clock gate, the ICG cell under u_clock, found by its kind
# because the clock tree may size it up. Its edges take their source latency from the propagated core
# tree, so no latency is set here.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clock*]
create_generated_clock -name ctl_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 5} \
    [get_pins -of_objects $ctl_gate -filter "direction == output"]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# Mode
# Scan shift is timed in its own mode, so the shift enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set core_io [at_mean_arrival core_clk]
set ctl_io [at_mean_arrival ctl_clk]

# M2S requests, west
set_input_delay {*}$core_io -max 560 [get_ports {m2s_valid m2s_req[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {m2s_valid m2s_req[*]}]
set_output_delay {*}$core_io -max 560 [get_ports m2s_ready]
set_output_delay {*}$core_io -min 0 [get_ports m2s_ready]

# Backend returns, west
set_input_delay {*}$core_io -max 625 [get_ports {bret_valid bret_id[*] bret_miss bret_data[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {bret_valid bret_id[*] bret_miss bret_data[*]}]
set_output_delay {*}$core_io -max 625 [get_ports bret_ready]
set_output_delay {*}$core_io -min 0 [get_ports bret_ready]

# Backend requests, east
set_output_delay {*}$core_io -max 560 [get_ports {breq_valid breq_req[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {breq_valid breq_req[*]}]
set_input_delay {*}$core_io -max 560 [get_ports breq_credit]
set_input_delay {*}$core_io -min 0 [get_ports breq_credit]

# S2M DRS, east
set_output_delay {*}$core_io -max 500 [get_ports {drs_valid drs_tag[*] drs_data[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {drs_valid drs_tag[*] drs_data[*]}]
set_input_delay {*}$core_io -max 500 [get_ports drs_ready]
set_input_delay {*}$core_io -min 0 [get_ports drs_ready]

# AXI4-Lite and control reset, south, on the control clock
set axil_inputs [get_ports -filter "direction == input" {axil_* ctl_rst_n}]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$ctl_io -max 1000 $axil_inputs
set_input_delay {*}$ctl_io -min 0 $axil_inputs
set_output_delay {*}$ctl_io -max 1000 $axil_outputs
set_output_delay {*}$ctl_io -min 0 $axil_outputs

# Core reset, control phase and scan, south
set_input_delay {*}$core_io -max 625 [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {core_rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_io -max 625 [get_ports {ctl_phase scan_out[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {ctl_phase scan_out[*]}]
