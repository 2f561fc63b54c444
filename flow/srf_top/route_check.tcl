# srf_top global route of the placed design, for overflow and congestion across the spine
source $::env(TOP_FLOW)/setup.tcl
set out $::env(TOP_OUT)

set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $out/3_5_groute_congestion.rpt
report_wire_length -net * -summary

source $::env(TOP_FLOW)/spine_crossings.tcl

write_guides $out/3_5_groute.guide
write_db $out/3_5_groute.odb
