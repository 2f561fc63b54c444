# srf_top last hold repair, on the constraints and wires that sign-off timed the repaired top with
# Sign-off times one corner a session and counts the port budgets from the register nearest that corner's
# mean. At FF it picked a register whose early arrival is 6 to 7 ps before the one that this flow's
# sessions of two corners pick, which left a scan input 0.2 ps short of hold in shift mode (run top-13).
# This round reads sign-off's own constraints of each mode at FF, with that register named in them, and
# its SPEF, and repairs the hold that misses there.
set platform $::env(TOP_PLATFORM)
set out $::env(TOP_OUT)
set view $::env(TOP_HOLD_VIEW)
source $::env(TOP_TOOLS)

# Physical and timing views, the fast corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
set libs [concat $::env(TOP_LIBS_FF) [list $::env(TOP_SLICE_LIB_FF)]]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(TOP_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)

# Sign-off's constraints and wires
# Sign-off writes its constraints in ns.
set modes {func shift}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_FF -mode $mode -liberty $libs
    set_cmd_units -time ns
    read_sdc -mode $mode $view/timing/$mode/FF/effective.sdc
    set_cmd_units -time ps
}
set_mode func
foreach mode $modes {
    read_spef -corner ${mode}_FF $view/parasitics/FF.spef
}

proc hold_report {stage} {
    foreach mode $::modes {
        set paths [find_timing_paths -path_delay min -scenes ${mode}_FF]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts [format "%s %-8s hold %8s" $stage ${mode}_FF $slack]
    }
}
hold_report 6_2_before

# Repair
# The new buffers go into the rows without moving the rest, and only the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_missed_hold $::env(TOP_LAST_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/6_2_hold_drc.rpt -verbose 1
puts "router markers left: [mend_route]"
puts "wiring faults: [wiring_faults]"

# Fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out/6_2_hold.odb
write_def $out/6_2_hold.def
write_verilog $out/6_2_hold.v

# Hold on the flow's extraction of the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_2_hold.spef
foreach mode $modes {
    read_spef -corner ${mode}_FF $out/6_2_hold.spef
}
hold_report 6_2_hold
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/6_2_hold_hold.rpt
