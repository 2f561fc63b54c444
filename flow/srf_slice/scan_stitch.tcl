# srf_slice scan chains, stitched by place after a first global placement
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/lib/scan.tcl

global_placement -density $place_density

set chains [stitch_scan_chains $scan_chains $scan_chain_limit $scan_chain_end_avoid]

# Scan report
set report [open $stage_dir/scan_report.txt w]
puts $report "srf_slice scan chains: [llength $chains] chains of [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]] flops"
puts $report "Every scan flop has only an inverted output, so a chain of an odd length inverts."
puts $report ""
puts $report [format "%-6s %-6s %-9s %-45s %s" chain flops inverted "first flop (from scan_in)" "last flop (to scan_out)"]
foreach chain $chains {
    lassign $chain index length inverted order
    puts $report [format "%-6d %-6d %-9s %-45s %s" $index $length [expr {$inverted ? "yes" : "no"}] \
        [lindex $order 0] [lindex $order end]]
}
foreach chain $chains {
    lassign $chain index length inverted order
    puts $report "\nchain $index, scan_in\[$index\] to scan_out\[$index\]"
    foreach flop $order {
        puts $report "  $flop"
    }
}
close $report
puts "scan stitch: [llength $chains] chains, longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]] flops"

save_stage $stage_dir 4_1_stitch
