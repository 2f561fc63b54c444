# srf_top: libraries, design and constraints, read by every stage

set platform $::env(TOP_PLATFORM)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)

# Timing views of one corner, the slice's last
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)

# Design, from the netlist at the floorplan and from the last stage's database after it
if {[info exists ::env(TOP_DB)]} {
    read_db $::env(TOP_DB)
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design srf_top
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Cells kept out of the layout, the same for every level
set_dont_use $::env(DONT_USE)
