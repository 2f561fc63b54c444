# srf_slice: views, design and constraints, read by every stage

set repo $::env(REPO)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set stage_dir $::env(STAGE_DIR)
source $repo/flow/lib/stage.tcl
source $::env(SLICE_TOOLS)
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

# Timing views of the corners
# A session times one corner (CORNER), or several (CORNERS) for the repairs after the tree. The macros
# have a typical view only, which every corner reads.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set corner [lindex $corners 0]
set several [expr {[llength $corners] > 1}]
if {$several} {
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set corner_option [expr {$several ? [list -corner $lib_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty {*}$corner_option \
                [lindex [glob $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib] 0]
        }
    }
    foreach lib $::env(SLICE_MACRO_LIBS) {
        read_liberty {*}$corner_option $lib
    }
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

# Constraints
# Once the tree stands, the port budgets count from the registers' mean clock arrival. With the shift
# mode, each corner is timed in both modes, so that hold in shift is repaired as well.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
if {$several} {
    # The fast corner's XOR and XNOR views lack an arc group that the slow ones have, which the timer
    # tells once, when it builds its graph. It is built here, so that the warning is not taken for one
    # of the constraints'.
    report_checks -path_delay max > /dev/null
}
if {[info exists ::env(SLICE_SHIFT_SDC)]} {
    set_mode func
    read_constraints $repo/$::env(SLICE_SDC)
    set_mode shift
    foreach lib_corner $corners {
        set libs [lmap lib [get_libs *] {
            set name [get_name $lib]
            expr {[string match "*_${lib_corner}_*" $name] || [string match fakeram* $name] ? $name : [continue]}
        }]
        define_scene shift_$lib_corner -mode shift -liberty $libs
    }
    read_constraints $repo/$::env(SLICE_SHIFT_SDC)
    set_mode func
} else {
    read_constraints $repo/$::env(SLICE_SDC)
}
source $platform/setRC.tcl
# Clock wires are estimated on the tree's own layer, M5, where the platform's figure is nearly three
# times its resistance.
set_wire_rc -clock -layer $clock_wire_layer
# Estimates from the placement and the global routes follow the extraction rules that the routed slice is
# timed with. With the layers' figures above alone, they put the clock tree about 17 ps later at FF after
# global routing than the extraction does, and more so behind the clock gates, so the repairs padded input
# paths that the routed slice does not need (runs/slice-10-estimate.rst).
estimates_from_rules $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE)
if {[info exists ::env(PREVIOUS)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
