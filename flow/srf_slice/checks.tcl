# srf_slice checks on a placed stage: constraints, macros and supplies
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/lib/checks.tcl

check_constrained
check_macros $macro_halo
check_supplies {VDD VSS} [string match *placed $::env(PREVIOUS)]
puts "checks passed on $::env(PREVIOUS)"
