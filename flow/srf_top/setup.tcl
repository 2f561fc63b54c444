# srf_top: libraries, design and constraints, read by every stage

set platform $::env(TOP_PLATFORM)
source $::env(TOP_TOOLS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)

# Timing views, the slice's last in each corner
# Placement reads the slow corner alone. From the clock tree on, the stages read the slow and the fast one.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]
set corner_libs(SS) [concat $::env(TOP_LIBS) [list $::env(TOP_SLICE_LIB)]]
if {"FF" in $corners} {
    set corner_libs(FF) [concat $::env(TOP_LIBS_FF) [list $::env(TOP_SLICE_LIB_FF)]]
}
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}

# Design, from the netlist at the floorplan and from the last stage's database after it
if {[info exists ::env(TOP_DB)]} {
    read_db $::env(TOP_DB)
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design srf_top
}
limits_only_repair

# Constraints
# The port budgets count from the registers' mean clock arrival once the tree is built, so that flag is
# set before the constraints are read.
if {[info exists ::env(TOP_TREE)] && $::env(TOP_TREE)} {
    set ::clock_tree_built 1
}
set modes {func}
set mode_sdc(func) $::env(TOP_SDC)
if {[llength $corners] == 1} {
    read_sdc $::env(TOP_SDC)
} else {
    lappend modes shift
    set mode_sdc(shift) $::env(TOP_SHIFT_SDC)
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
        }
        read_sdc -mode $mode $mode_sdc($mode)
    }
    set_mode func
}

# Wire values
# The platform gives M8 and M9 no resistance. They carry only the supply grid, and get the values of the
# extraction rules so that no step that reads them stops.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells kept out of the layout, the same for every level
set_dont_use $::env(DONT_USE)
