# srf_slice layout settings by stage, read by the flow and by scripts/check_floorplan.tcl

# Floorplan
# The core is sized for the utilization, and its width exceeds its height by the figure that keeps the
# top's outline at 2:1.
set utilization 0.52
set utilization_tolerance {0.01 0.03}
set width_over_height 39.5
# The core is held at its size from the RTL freeze, because the top's outline and the die limit follow
# from it. The sizing above is only reported against it.
set core_frozen {122.904 83.430}
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# Macros
set macro_halo 2.0
set macro_channel 20.0
set macro_north_gap 14.0
set macro_seam 1.08
set macro_orientations {MY R0 R180 MX}

# Taps
# Row pieces under 14 um beside a macro would get no tap, so they are removed.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Pins
set pin_edge north
set pin_layers {M3 M5}
set pin_length 0.288
set pin_edge_keepout 1.0
set port_buffer BUFx2_ASAP7_75t_R

# Power grid
set power_pin_layer M6

# Scan
set scan_chains 20
set scan_chain_limit 400
# The slice's reset register takes rst_n from the top's port register, so no chain ends on it, as on a
# synchronizer's first stage.
set scan_chain_end_avoid {reset_n_q*}

# Placement
set place_density 0.60

# Clock tree
set macro_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair
# The hold margin is the difference measured between the flow's extraction and sign-off's at FF: 5.9 ps
# on top-12 (+5.1 against -0.83 ps), 2.0 ps on the slice of slice-9. The minimum input delays of the
# groups that the top pads include it (doc/flow.rst, minimum input delays).
set setup_margin 10
set hold_margin 5.9
# Percent of the slew and load limits kept in hand after the setup repair on the global routes
set limit_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set routing_adjustment 0.25

# Finish
# Fillers come in every Vt, since a gap takes the implant of the cells beside it.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
