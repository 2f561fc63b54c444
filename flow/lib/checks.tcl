# Checks that stop a stage: constraints, macros and supplies

# Every endpoint constrained, every register clocked, no loop
proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose}
    set report [string trim $report]
    if {$report ne ""} {
        puts $report
        utl::error FLW 30 "check_setup is not clean"
    }
    puts "constraints: check_setup clean"
}

# Each macro inside the core, on the manufacturing grid with its signal pins on their layers' tracks, fixed,
# and apart from the others by at least both halos side by side
proc check_macros {halo} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape layer pin_box
                set tracks [$block findTrackGrid $layer]
                if {$tracks eq "NULL"} {
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lassign [$tracks getGridPatternY 0] origin count step
                    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                } else {
                    lassign [$tracks getGridPatternX 0] origin count step
                    set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                }
                if {($center - $origin) % $step} {
                    incr off_track
                }
            }
        }
        if {$off_track} {
            lappend faults "$name has $off_track signal pins off their tracks"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach {other other_box} $boxes {
            set gap [dbu [expr {2 * $halo}]]
            if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap && \
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name and $other overlap or share a halo side by side"
            }
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "macros: $fault"
        }
        utl::error FLW 31 "[llength $faults] macro faults"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin on a supply net of its kind, every stripe of a macro's supply pins under a via of the
# grid, and each supply net one connected grid. The grid check takes the cells' rails only once the
# placement is legal.
proc check_supplies {nets legal} {
    set block [ord::get_db_block]
    set faults 0
    set macros {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            } elseif {[[$inst getMaster] isBlock]} {
                lappend macros $iterm
            }
        }
    }
    foreach iterm $macros {
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    lappend vias [[$via getBottomLayer] getName] $box
                }
            }
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin
            set reached 0
            foreach {bottom box} $vias {
                if {$bottom eq [$layer getName] && [$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && \
                    [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                puts [format "supplies: %s/%s has a stripe at y %.3f that no via of the grid reaches" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [microns [$pin yMin]]]
                incr faults
            }
        }
    }
    foreach net $nets {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts "supplies: $net: $message"
            incr faults
        }
    }
    if {$faults} {
        utl::error FLW 32 "$faults supply faults"
    }
    puts "supplies: every supply pin connected, [llength $macros] macro supply pins on the grid, grids of [join $nets {, }] connected"
}
