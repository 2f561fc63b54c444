include = "signoff/srf_slice.limits.toml"
design = "designs/srf_slice.json"

[files]
synth = "build/srf_slice/synth/srf_slice.v"
def = "build/srf_slice/final/srf_slice.def"
gds = "build/srf_slice/final/srf_slice.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/srf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_slice_shift.sdc"]

# Staging-buffer macro

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the slice, derived from the top's pipeline in doc/flow.rst. The first figure of each
# input_ns is the group's minimum input delay, a requirement on the top that the block's flat timing checks
# on every instance (doc/flow.rst, minimum input delays); it matches min_input_delays in both SDC files.

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0172, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret_data*"]
modes = ["func"]
input_ns = [0.0308, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret_valid", "ret_entry*", "ret_miss"]
modes = ["func"]
input_ns = [0.0101, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
output_ns = [0.0, 0.15]
load_ff = 5.0

[[timing.port]]
name = ["gat_valid"]
modes = ["func"]
output_ns = [0.0, 1.065]
load_ff = 5.0

[[timing.port]]
name = ["gat_ready"]
modes = ["func"]
input_ns = [0.068, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["gat_tag*", "gat_data*"]
modes = ["func"]
output_ns = [0.0, 0.35]
load_ff = 5.0

[[timing.port]]
name = ["bq_ack*"]
modes = ["func"]
input_ns = [0.016, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [-0.0381, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.029, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bq_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.15]
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0294, 0.82]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
input_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0172, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret_data*"]
modes = ["shift"]
input_ns = [0.0308, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret_valid", "ret_entry*", "ret_miss"]
modes = ["shift"]
input_ns = [0.0101, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["gat_ready"]
modes = ["shift"]
input_ns = [0.068, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bq_ack*"]
modes = ["shift"]
input_ns = [0.016, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [-0.0381, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.029, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0294, 5.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power of release 1.1 on the workload at SS
# The macro clock gate keeps the slice under it. A gate that never closes gives release 1.0's 22.7 mW.
[[goal]]
figure = "power_mw"
max = 17
