include = ["signoff/srf_top.limits.toml", "signoff/srf_top.power.toml"]
design = "design.json"
# The top has 52,511 placed cells of its own and reads the eight slices (25,938 each) as hardened blocks,
# about 260,000 cells in the whole block. Each tool gets four times its usual time-out.
patience = 4

# The layout folder under build/srf_top: final, or the routed top ahead of its repair round
[vars]
layout = "final"

[files]
synth = "build/srf_top/synth/srf_top.v"
def = "build/srf_top/$layout/srf_top.def"
gds = "build/srf_top/$layout/srf_top.gds"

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

# Ports that the function leaves unused

[[allow]]
what = "constant_output"
names = ["breq_req[58]", "breq_req[59]", "breq_req[60]", "breq_req[61]", "breq_req[62]", "breq_req[63]"]
reason = "reserved bits 63:58 of the backend request, driven 0 as the interface states"

[[allow]]
what = "unread_input"
names = ["m2s_req[4]", "m2s_req[5]", "m2s_req[6]", "m2s_req[7]", "m2s_req[8]", "m2s_req[9]", "m2s_req[10]"]
reason = "SnpType, MetaField and MetaValue of the M2S request: the expander keeps no host cache state and the backend keeps the metadata"

[[allow]]
what = "unread_input"
names = ["m2s_req[73]", "m2s_req[74]", "m2s_req[75]", "m2s_req[76]", "m2s_req[77]", "m2s_req[78]", "m2s_req[79]"]
reason = "LD-ID, TC and the reserved bit of the M2S request: one logical device and one traffic class a port"

[[allow]]
what = "unread_input"
names = ["axil_wstrb", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the registers are 8 bits wide and a write sets all of them, so byte strobes and the upper data bits are ignored, as the interface states"

# Power of release 1.1 on the workload at SS, the slices included
[[goal]]
figure = "power_mw"
max = 150
