# srf_top global route of the placed design, for overflow and congestion across the spine
source $::env(TOP_FLOW)/setup.tcl
set out $::env(TOP_OUT)

set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $out/3_5_groute_congestion.rpt
report_wire_length -net * -summary

# Wires across cut lines of the spine, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [[[$block findInst u_slice_0] getBBox] yMax]
set spine_top [[[$block findInst u_slice_4] getBBox] yMin]
set die [$block getDieArea]
foreach fraction {0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
    set cut [expr {round([$die xMin] + $fraction * [$die dx])}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
                incr crossing
                break
            }
        }
    }
    puts [format "spine crossing at x = %.1f um: %d nets" [expr {$cut / double($dbu)}] $crossing]
}

write_guides $out/3_5_groute.guide
write_db $out/3_5_groute.odb
