# srf_slice views for the top: an abstract, and a timing model of this session's corner
source $::env(REPO)/flow/srf_slice/setup.tcl

set views $::env(VIEWS)
file mkdir $views

# Extracted wires of the routed slice
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/views_$corner.spef
read_spef $stage_dir/views_$corner.spef

write_timing_model -library_name srf_slice_$corner $views/srf_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/srf_slice.lef
}
puts "views: $views/srf_slice_$corner.lib"
