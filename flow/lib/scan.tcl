# Scan insertion by database edits, shared by the levels

# The kit's scan flops have only an inverted output, as the plain flops that synthesis uses do, so a
# flop keeps its data polarity when it is swapped.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return "SDFH${size}_ASAP7_75t_$vt"
    }
    return ""
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Area that the scan swap will add, for sizing the core before it
proc scan_swap_growth {} {
    set db [ord::get_db]
    set growth 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
            incr count
        }
    }
    list $count $growth
}

# Swap every plain flop for its scan twin under the same name, with the scan enable on SE. SI stays open
# until the chains are stitched by location.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        $scan setLocation {*}$location
        $scan setOrient $orient
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# Scan flops with their places, for stitching
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst [microns $x] [microns $y]]
        }
    }
    return $flops
}

# Split flops into equal groups by recursive halving of the longer side, so that each chain stays in
# one compact area.
proc split_by_place {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $flops]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $flops]) * $low_parts / $parts)}]
    concat [split_by_place [lrange $sorted 0 $cut-1] $low_parts] \
        [split_by_place [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# Order one group as a snake through horizontal bands, about as tall as the flops' mean spacing
proc snake_order {flops} {
    set ys [lmap flop $flops {lindex $flop 2}]
    set xs [lmap flop $flops {lindex $flop 1}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
        ([tcl::mathfunc::max {*}$ys] - $bottom))}]
    set band [expr {max(1.0, 2.0 * sqrt($area / [llength $flops]))}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
    }
    set ordered {}
    set forward 1
    foreach index [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $index]]
        if {!$forward} {
            set row [lreverse $row]
        }
        set ordered [concat $ordered $row]
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Net on an output port's driver input, moved from a constant to the chain's last flop. The port keeps
# the buffer that synthesis put on it, and a tie that drives nothing else goes.
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![[$driver getMaster] isCore]} {
        utl::error FLW 20 "$port has no buffer to take the chain"
    }
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
        utl::error FLW 21 "$port is driven by [[$driver getMaster] getName], not by a buffer"
    }
    set input [lindex $inputs 0]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
    string match INV* [[$driver getMaster] getName]
}

# Net of an input port, made if synthesis left the port unread
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Stitch the scan flops into chains by place: chain c runs from scan_in[c] to scan_out[c]. A chain never
# ends on a flop whose name matches one of the avoided patterns. Returns the report's lines.
proc stitch_scan_chains {chains limit avoided} {
    set flops [scan_flops]
    if {[llength $flops] > $chains * $limit} {
        utl::error FLW 22 "[llength $flops] scan flops do not fit $chains chains of $limit"
    }
    set groups [split_by_place $flops $chains]
    set groups [lsort -real -index 1 [lmap group $groups {
        list [snake_order $group] [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
    }]]
    set report {}
    set chain 0
    foreach entry $groups {
        set order [lmap flop [lindex $entry 0] {lindex $flop 0}]
        set last [lindex $order end]
        foreach pattern $avoided {
            if {[string match $pattern [$last getName]]} {
                set order [lreplace $order end-1 end $last [lindex $order end-1]]
            }
        }
        set previous [port_net "scan_in\[$chain\]"]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [ord::get_db_block] "scan_chain_${chain}_[$flop getId]"]
                [$flop findITerm QN] connect $previous
            }
        }
        set port_inverts [connect_scan_out "scan_out\[$chain\]" $previous]
        set inverted [expr {([llength $order] + $port_inverts) % 2}]
        lappend report [list $chain [llength $order] $inverted [lmap flop $order {$flop getName}]]
        incr chain
    }
    return $report
}
