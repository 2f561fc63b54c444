# srf_slice: the slice partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 50000                  # twice the estimate of 25,000

[limits]
ir_drop_pct = 1.0              # the slice's share of 2.5% a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Outline at RTL freeze: 125.064 x 85.59 um, 52% utilization at the frozen netlist

[[goal]]
figure = "die_area_um2"
max = 10705
