include = ["signoff/srf_top.limits.toml", "signoff/srf_top.power.toml"]
design = "design.json"

[files]
synth = "build/srf_top/synth/srf_top.v"
def = "build/srf_top/final/srf_top.def"
gds = "build/srf_top/final/srf_top.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/srf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_top_shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "srf_slice"
lef = "build/srf_slice/views/srf_slice.lef"
gds = "build/srf_slice/final/srf_slice.gds"
lib = { slow = "build/srf_slice/views/srf_slice_SS.lib", typical = "build/srf_slice/views/srf_slice_TT.lib", fast = "build/srf_slice/views/srf_slice_FF.lib" }

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"
