# srf_top filler cells, final database and netlist, and timing on extracted wires
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/reports.tcl
set out $::env(TOP_OUT)
set platform $::env(TOP_PLATFORM)

# Fillers
# Every row is filled, one-site gaps too, because the layout check wants whole rows. Decap cells are left
# out, since after routing they can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/5_3_fill.odb
write_def $out/5_3_fill.def
write_verilog $out/5_3_fill.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_fill.spef
read_spef $out/5_3_fill.spef
stage_reports 5_3_fill
report_clock_skew -scenes func_SS
report_clock_skew -scenes func_FF
