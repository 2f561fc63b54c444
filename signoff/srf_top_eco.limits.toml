# srf_top_eco: the top of release 1.2 with a programmable age unit, held to exactly the limits of srf_top
kind = "block"
kit = "asap7"
cells = 32000                  # twice the estimate of 16,000, slices apart

[limits]
ir_drop_pct = 1.5              # the top's share of 2.5% a rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Functional ports, by interface

[[timing.port]]
name = ["m2s_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bret_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["breq_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["drs_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axil_*", "ctl_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift, every port

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the workload's FIGURE lines

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_drs_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_m2s_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_slice_fill_hit_cycles"
max = 4

# Outline at RTL freeze: 550.256 x 275.18 um, 2:1, slices at 52% utilization

[[goal]]
figure = "die_area_um2"
max = 151420
