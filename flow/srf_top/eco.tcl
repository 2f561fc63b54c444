# srf_top repair round on the routed top: repair on extracted wires, then route what changed
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/reports.tcl
set out $::env(TOP_OUT)
set platform $::env(TOP_PLATFORM)

# Parasitics
# A sign-off run's own files are read where TOP_ECO_SPEF names its folder (parasitics/SS.spef and
# FF.spef), else the routed top is extracted here.
if {[info exists ::env(TOP_ECO_SPEF)] && $::env(TOP_ECO_SPEF) ne ""} {
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $::env(TOP_ECO_SPEF)/$corner.spef
        }
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/6_1_eco_before.spef
    read_spef $out/6_1_eco_before.spef
}
stage_reports 6_1_before

# Early branch, trimmed by Vt alone on the extracted wires, so that no cell changes its size
source $::env(TOP_FLOW)/early_trim.tcl
early_trim 55.0 3.0 0

# Repair
# New and resized cells need room, so the fillers go first. Repairs add cells in the rows without moving
# the rest, and the changed nets are routed again from what is left of their wires. Hold is repaired to
# TOP_HOLD_MARGIN (ps), which covers the difference between sign-off's parasitics and the flat timing.
remove_fillers
global_route -start_incremental

# Slew and capacitance, the scan enable's tree included
# Both modes hold scan_en constant, so the repairs saw no slew on its buffer tree, while sign-off judges
# it. On run top-9 it found 18 of the tree's inverters up to 78 ps over the limit at SS. The limits are
# repaired with the case analysis lifted, and with 10% to spare for sign-off's extraction.
foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10 -cap_margin 10
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5
repair_missed_hold $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/6_1_eco_drc.rpt -verbose 1
puts "router markers left: [mend_route]"
puts "wiring faults: [wiring_faults]"

# Fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out/6_1_eco.odb
write_def $out/6_1_eco.def
write_verilog $out/6_1_eco.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_1_eco.spef
read_spef $out/6_1_eco.spef
stage_reports 6_1_eco
