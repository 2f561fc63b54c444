# srf_slice: views, design and constraints, read by every stage

set repo $::env(REPO)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set stage_dir $::env(STAGE_DIR)
source $repo/flow/lib/stage.tcl
source $repo/flow/srf_slice/settings.tcl

# Macros
# Every fakeram7 shape of the installed kit but those that the memory release withdrew.
set withdrawn_macros {fakeram7_64x256}
set macro_shapes {}
foreach lef [lsort [glob $platform/lef/fakeram7_*.lef]] {
    set shape [file rootname [file tail $lef]]
    if {$shape ni $withdrawn_macros} {
        lappend macro_shapes $shape
    }
}

# Physical views
if {![info exists ::env(PREVIOUS)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach shape $macro_shapes {
        read_lef $platform/lef/$shape.lef
    }
}

# Timing views of the corner
# The macros have a typical view only, which every corner reads.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib] 0]
    }
}
foreach lib $::env(SLICE_MACRO_LIBS) {
    read_liberty $lib
}

# Design
if {[info exists ::env(PREVIOUS)]} {
    read_db $stage_dir/$::env(PREVIOUS).odb
} else {
    check_withdrawn_netlist $::env(NETLIST) $withdrawn_macros
    read_verilog $::env(NETLIST)
    link_design srf_slice
}
check_withdrawn_design $withdrawn_macros

read_constraints $repo/$::env(SLICE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[info exists ::env(PREVIOUS)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
