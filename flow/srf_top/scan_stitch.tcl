# Scan chains of the top's own flops, stitched by location after global placement
# Core and control registers go to chains of their own. Each domain's flops are cut west to east
# into chains of equal length, and each chain is ordered nearest first from its scan input.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 400

# A chain must not end on the first stage of a reset synchronizer, which samples a port.
set synchronizer_first {{u_reset.core_sync\[0\]*} {u_reset.ctl_sync\[0\]*}}

proc first_stage {flop} {
    foreach pattern $::synchronizer_first {
        if {[string match $pattern [string map {\\ {}} [$flop getName]]]} { return 1 }
    }
    return 0
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names $inst }
    }
    return $names
}

proc order_chain {flops start} {
    set ordered {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [centre $flop] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend ordered $flop
        set here [centre $flop]
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc stitch {flops first_port count} {
    if {[llength $flops] > $count * $::max_length} {
        error "scan: [llength $flops] flops do not fit in $count chains of $::max_length"
    }
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} $flops]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$first_port + $chain}]
        set scan_in [$::block findBTerm "scan_in\[$port\]"]
        set scan_out [$::block findBTerm "scan_out\[$port\]"]
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set members [order_chain $members [centre $scan_in]]
        if {[first_stage [lindex $members end]]} {
            set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
        }

        set previous [$scan_in getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
        }

        # The tie that held the scan output low goes once the chain drives the port.
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
            odb::dbInst_destroy $tie
        }
        puts [format "scan chain %d: %d flops, %s to %s" $port [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}

set control [flops_of ctl_clk]
set core {}
foreach flop [flops_of core_clk] {
    if {$flop ni $control} { lappend core $flop }
}
stitch $core 160 32
stitch $control 192 2
