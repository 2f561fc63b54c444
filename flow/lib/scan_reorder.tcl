# Scan chains reordered by clock leaf, after the tree is built
# Each chain keeps its flops and its ports. Its flops are grouped by the leaf net of the tree that
# clocks them, and a hop between two flops of one leaf shares all of its clock path, so it needs no hold
# buffer. Groups and the flops in each follow one another nearest first from the scan input.

proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Input pins that a net reaches through repeaters
proc reached_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
            lappend pins {*}[reached_pins [[output_iterm $inst] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc next_scan_pin {net} {
    foreach iterm [reached_pins $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return ""
}

# Input pin of the repeater that leads from a chain's last flop to its scan output, or the port itself
# The walk stops at a net with other loads: the repeater behind it is logic that the chain only shares,
# and moving its input would rewire the function (a reset inverter of slice 6 once lost its input so).
proc tail_pin {port} {
    set net [$port getNet]
    set tail $port
    while 1 {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || ![repeater $driver] || $loads != 1} { return $tail }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set tail $iterm }
        }
        set net [$tail getNet]
    }
}

# Whether a net is driven from another through repeaters alone
proc behind_repeaters {net source} {
    while {$net ne $source} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![repeater $driver]} { return 0 }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 1
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_first {items start} {
    set ordered {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set d [distance [lindex $item 1] $here]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lappend ordered [lindex $items $best 0]
        set here [lindex $items $best 1]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

proc leaf {flop} {
    [$flop findITerm CLK] getNet
}

proc leaf_changes {flops} {
    set changes 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[leaf $a] ne [leaf $b]} { incr changes }
    }
    return $changes
}

# Leaves of the early branch go last in a chain, since a hop from an early flop to a normal one loses hold by
# the advance. The chain then leaves the early group only at its scan output.
proc early_last {places groups} {
    set normal {}
    set early {}
    foreach place $places {
        set flop [lindex [dict get $groups [lindex $place 0]] 0]
        if {[info exists ::early_registers] && [string map {\\ {}} [$flop getName]] in $::early_registers} {
            lappend early $place
        } else {
            lappend normal $place
        }
    }
    lmap part [list $normal $early] { expr {[llength $part] ? $part : [continue]} }
}

# A chain must not end on a flop that samples a port, such as the first stage of a reset synchronizer.
proc end_avoided {flop avoided} {
    set name [string map {\\ {}} [$flop getName]]
    foreach pattern $avoided {
        if {[regexp $pattern $name]} { return 1 }
    }
    return 0
}

proc reorder_chain {port avoided} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    # Chain as stitched
    set flops {}
    set head [next_scan_pin [$scan_in getNet]]
    set pin $head
    while {$pin ne ""} {
        set flop [$pin getInst]
        lappend flops $flop
        set pin [next_scan_pin [[$flop findITerm QN] getNet]]
    }
    set tail [tail_pin $scan_out]
    if {$head eq "" || ![behind_repeaters [$tail getNet] [[[lindex $flops end] findITerm QN] getNet]]} {
        puts "scan chain $port: not traced to its output, left as it is"
        return
    }
    set head_net [$head getNet]

    # A scan output behind repeaters that logic shares keeps its last flop, and the flops before it are
    # ordered again.
    set kept {}
    if {[$tail getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
        set kept [lindex $flops end]
        set flops [lrange $flops 0 end-1]
    }

    # New order, leaf by leaf
    set groups {}
    foreach flop $flops {
        dict lappend groups [leaf $flop] $flop
    }
    set start [centre $scan_in]
    set places {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach flop $members {
            lassign [centre $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set n [llength $members]
        lappend places [list $net [list [expr {$x / $n}] [expr {$y / $n}]]]
    }
    set ordered {}
    foreach part [early_last $places $groups] {
        set here [expr {[llength $ordered] ? [centre [lindex $ordered end]] : $start}]
        foreach net [nearest_first $part $here] {
            set here [expr {[llength $ordered] ? [centre [lindex $ordered end]] : $start}]
            set members [lmap flop [dict get $groups $net] { list $flop [centre $flop] }]
            lappend ordered {*}[nearest_first $members $here]
        }
    }
    if {$kept ne ""} {
        lappend ordered $kept
    } elseif {[end_avoided [lindex $ordered end] $avoided]} {
        set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
    }

    # Stitch again, straight from each output to the next scan input
    set old_nets {}
    foreach flop $ordered {
        set pin [$flop findITerm SI]
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    set previous $head_net
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    if {$kept eq ""} {
        $tail disconnect
        $tail connect $previous
    }

    # Repeaters that served the old hops alone
    foreach net [lsort -unique $old_nets] {
        while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![repeater $driver]} break
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            if {$input eq "" || $input eq "NULL"} break
            set net $input
        }
    }
    puts [format "scan chain %d: %d flops, %d leaf changes before and %d after" $port [llength $ordered] \
        [leaf_changes [concat $flops $kept]] [leaf_changes $ordered]]
}

# Chains on the ports from first to last; no chain ends on a flop whose name matches one of avoided
proc reorder_scan_chains {first last avoided} {
    for {set port $first} {$port <= $last} {incr port} {
        reorder_chain $port $avoided
    }
}
