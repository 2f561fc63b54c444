# Holds a slice layout and the flow's settings to the floorplan and scan targets.
# Usage: LAYOUT=slice.def SETTINGS=flow/srf_slice/settings.tcl [LEGAL=1] openroad -exit scripts/check_floorplan.tcl
# Cells in macro halos count only in a legal placement (LEGAL=1); before legalization the rows and the
# blockages over the halos are checked.

set layout $::env(LAYOUT)
source $::env(SETTINGS)
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]

# Targets of the specification
set target_utilization 0.52
set target_chains 20
set target_chain_limit 400
set target_top_layer M6
set target_pin_edge north

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc level {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

# Settings against the targets
if {abs($utilization - $target_utilization) > 1e-6} {
    fault "the flow sizes the core for $utilization, not $target_utilization"
}
if {$scan_chains != $target_chains} {
    fault "the flow stitches $scan_chains chains, not $target_chains"
}
if {$scan_chain_limit > $target_chain_limit} {
    fault "the flow allows chains of $scan_chain_limit flops, over $target_chain_limit"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    if {[level [lindex [split $range -] 1]] > [level $target_top_layer]} {
        fault "$name routing reaches [lindex [split $range -] 1], above $target_top_layer"
    }
}
if {[level $top_routing_layer] > [level $target_top_layer] || [level $power_pin_layer] > [level $target_top_layer]} {
    fault "routing or power pins above $target_top_layer"
}
if {$pin_edge ne $target_pin_edge} {
    fault "the flow puts the pins on the $pin_edge edge"
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set placed_utilization [expr {$used / $core_area}]
lassign $utilization_tolerance below above
if {$placed_utilization < $utilization - $below || $placed_utilization > $utilization + $above} {
    fault [format "utilization %.2f%% is outside %.0f%% -%.0f/+%.0f points" [expr {100 * $placed_utilization}] \
        [expr {100 * $utilization}] [expr {100 * $below}] [expr {100 * $above}]]
}
puts [format "utilization %.2f%% (target %.0f%%)" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# Macros: fixed orientation, pin edges on the channel, halos inside the core and clear of cells
set halo [expr {round($macro_halo * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni $macro_orientations} {
        fault "$name has orientation $orient, not one of $macro_orientations"
    }
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
    }
    set pin_side [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set channel_side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
    if {$pin_side ne $channel_side} {
        fault "$name has its pins on its $pin_side edge, away from the channel"
    }
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $keepout x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fault "the halo of $name reaches outside the core"
    }
    lappend keepouts $name $keepout
}
foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fault "row [$row getName] runs into the halo of $name"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no placement blockage covers the halo of $name"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
        }
    }
}
if {$intruders && $legal} {
    fault "$intruders cells inside macro halos"
}
puts "macros: [llength $macros], orientations [lmap inst $macros {$inst getOrient}]"

# Pins: every signal pin on the north edge, on the pin layers, each bus in bit order
set die [$block getDieArea]
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] != [$die yMax]} {
                fault "pin $name is not on the north edge"
            }
            if {$layer ni $pin_layers} {
                fault "pin $name is on $layer"
            }
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend buses $bus [list $bit [$box xMin]]
            }
        }
    }
}
dict for {bus bits} $buses {
    set by_bit [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$by_bit ne [lsort -integer $by_bit]} {
        fault "bus $bus is not in bit order along the edge"
    }
}

# Routing layers: no pin, grid or wire above the top layer
set top_level [level $target_top_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fault "supply [$net getName] has a wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fault "net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# Scan chains: traced from each scan_in through SI and QN, and through buffers, to its scan_out
proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The next scan flop or scan output behind a net, searched breadth first through buffers and inverters
proc scan_successor {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

set in_chains {}
set chains 0
set instances [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$net ne "NULL"} {
        lassign [scan_successor $net] kind object
        if {$kind eq "flop"} {
            incr length
            dict incr in_chains [$object getName]
            set net [[$object findITerm QN] getNet]
            if {$length > $instances} {
                break
            }
        } else {
            set ended $object
            break
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        fault "chain $chain from scan_in\[$chain\] ends at '$ended' after $length flops"
    }
    if {$length > $target_chain_limit} {
        fault "chain $chain holds $length flops, over $target_chain_limit"
    }
    incr chains
    puts "chain $chain: $length flops"
}
if {$chains != $target_chains} {
    fault "$chains chains, not $target_chains"
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        if {![dict exists $in_chains [$inst getName]]} {
            fault "[$inst getName] ($master) is on no chain"
        } elseif {[dict get $in_chains [$inst getName]] > 1} {
            fault "[$inst getName] is on several chains"
        }
    }
}
puts "scan: $chains chains hold [dict size $in_chains] of $flops flops"

if {[llength $faults]} {
    puts "floorplan check FAILED: [llength $faults] faults"
    exit 1
}
puts "floorplan check passed"
