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
