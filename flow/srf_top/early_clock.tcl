# srf_top: early branch of the clock tree for the registers behind the west ports, after the tree is built
source $::env(TOP_FLOW)/early_trim.tcl

set early_block [ord::get_db_block]
set early_dbu [$early_block getDbUnitsPerMicron]

# Port registers, the registers one stage on, and the gates that clock them
proc early_unit {name} {
    lindex [split $name .] 0
}


proc early_group {ports} {
    set first {}
    foreach pin [get_fanout -from $ports -endpoints_only] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        dict set first [get_full_name [get_cells -of_objects $pin]] 1
    }
    set outputs {}
    foreach name [dict keys $first] {
        lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
    }
    set next {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $first $name] || [dict exists $next $name]} continue
        set units [lmap start [get_fanin -to $pin -startpoints_only] {
            set from [get_full_name [get_cells -of_objects $start]]
            expr {[dict exists $first $from] ? [early_unit $from] : "outside"}
        }]
        if {[lsort -unique $units] eq [list [early_unit $name]]} { dict set next $name 1 }
    }
    list [dict keys $first] [dict keys $next]
}



# The clock pin of a register, or of the gate that clocks it, and the tree nets above it
proc early_sink {inst} {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    while 1 {
        set driver [early_driver $net]
        if {$driver eq ""} { return $pin }
        if {[early_clock_gate $driver]} { return [early_input $driver] }
        if {![string match clkbuf* [$driver getName]]} { return $pin }
        set net [[early_input $driver] getNet]
    }
}

proc early_tree_path {pin} {
    set nets {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [early_driver $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        set net [[early_input $driver] getNet]
    }
    lreverse $nets
}

proc early_buffer {name master input x y} {
    set inst [odb::dbInst_create $::early_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::early_block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Buffers of the branch below a net, gates and their trees included
proc early_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]] && ![early_clock_gate $inst]} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend cells {*}[early_cells [$output getNet]] }
        }
    }
    return $cells
}



# Group
# The registers that m2s_* and bret_* reach first, and the registers of the same unit that these alone
# load, are clocked ahead of the mean arrival, because the ports' minimum delay of 0 counts from it. The
# registers that they load elsewhere stay on the tree, and their hops from the group are long.
set west_ports [get_ports -filter "direction == input" {m2s_* bret_*}]
lassign [early_group $west_ports] early_first early_next
set early_registers [concat $early_first $early_next]
puts [format "early group: %d port registers, %d one stage on" [llength $early_first] [llength $early_next]]

# Units that move: the gate at the head of each gated group, and the ungated registers
set early_units {}
foreach name $early_registers {
    dict set early_units [early_sink [$early_block findInst $name]] 1
}
set early_units [dict keys $early_units]
foreach unit $early_units {
    set inst [$unit getInst]
    if {![early_clock_gate $inst]} continue
    foreach cell [concat $inst [early_cells [[$inst findITerm GCLK] getNet]]] {
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal]} continue
            foreach load [[$output getNet] getITerms] {
                set sink [$load getInst]
                if {$load eq $output || [string match clkbuf* [$sink getName]] || [early_clock_gate $sink]} continue
                if {[string map {\\ {}} [$sink getName]] ni $early_registers} {
                    utl::error FLW 50 "[$inst getName] also clocks [$sink getName], which is not in the early group"
                }
            }
        }
    }
}

# Gates' own trees, built again with a tight bound
# The tree built with the rest balanced each gate's registers only to the tree's bound, about 10 to 20 ps.
set early_gates {}
foreach unit $early_units {
    set inst [$unit getInst]
    if {![early_clock_gate $inst]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set buffers [lmap cell [early_cells $gated] { expr {[early_clock_gate $cell] ? [continue] : $cell} }]
    foreach buffer $buffers {
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && ![string match clkbuf* [[$load getInst] getName]]} {
                $load disconnect
                $load connect $gated
            }
        }
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    lappend early_gates [$gated getName]
}
set early_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
early_clock_tree 5 $early_gates -buf_list $early_buffers

# Trunk
# It leaves the tree at the output of the root buffer, where every path still shares its cells, beside the
# first buffer there, so that the root's own net gets no longer. It runs straight to the middle of the
# units, with a buffer every 70 um.
set trunk_tap [lindex [early_tree_path [lindex $early_units 0]] 1]
set tap_load ""
foreach iterm [$trunk_tap getITerms] {
    if {[$iterm isInputSignal]} { set tap_load [$iterm getInst] }
}
lassign [$tap_load getLocation] x0 y0
set xs {}
set ys {}
foreach unit $early_units {
    lassign [[$unit getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set y1 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set hops [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / (70.0 * $early_dbu))))}]
set net $trunk_tap
for {set hop 0} {$hop <= $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / $hops}]
    set y [expr {$y0 + ($y1 - $y0) * $hop / $hops}]
    set net [early_buffer early_trunk_$hop BUFx16f_ASAP7_75t_L $net $x $y]
}
set early_net $net
foreach unit $early_units {
    $unit disconnect
    $unit connect $early_net
}

# Branch from the trunk to the gates and the ungated registers, balanced through the gates' own trees
early_clock_tree 10 [$early_net getName] -buf_list $early_buffers

# Trim, on the placement's wires, with buffers resized too
set ::clock_tree_built 1
foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement
early_trim 55.0 3.0 1
estimate_parasitics -placement

# Buffers left without a load
# Moving the units off the tree leaves some of its leaf buffers driving nothing, and their parents too
# where that empties them. They are removed, so that no clock net ends without a sink.
set removed 0
while 1 {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "early branch: $removed clock buffers without a load removed"
estimate_parasitics -placement
