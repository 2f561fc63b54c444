# Nets across cut lines of the spine, west to east, by their global routes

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
