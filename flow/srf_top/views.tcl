# srf_top views for the chip: an abstract, and the timing model and parasitics of this session's corner
source $::env(TOP_FLOW)/setup.tcl
set views $::env(TOP_VIEWS)
set corner $::env(TOP_VIEW_CORNER)
file mkdir $views

# Extracted wires of the routed top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/srf_top_$corner.spef
read_spef $views/srf_top_$corner.spef

write_timing_model -library_name srf_top_$corner $views/srf_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/srf_top.lef
}
puts "views: $views/srf_top_$corner.lib"
