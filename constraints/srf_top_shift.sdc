# srf_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Every register shifts, the control registers too, because the clock gates pass the clock while the
# shift enable is high.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port
set scan_io [at_mean_arrival scan_clk]
set_input_delay {*}$scan_io -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_io -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_io -max 5000 [all_outputs]
set_output_delay {*}$scan_io -min 0 [all_outputs]
