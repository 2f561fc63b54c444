# srf_slice scan swap: every flop becomes a scan flop with its enable on scan_en
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/lib/scan.tcl

set swapped [swap_scan_flops scan_en]
puts "scan swap: $swapped flops"
global_connect

save_stage $stage_dir 3_scan
