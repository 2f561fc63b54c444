# srf_top: early branch of the clock tree for the registers behind the west ports, after the tree is built

set early_block [ord::get_db_block]
set early_dbu [$early_block getDbUnitsPerMicron]

# Port registers, the registers one stage on, and the gates that clock them
proc early_unit {name} {
    lindex [split $name .] 0
}

proc early_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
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

proc early_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc early_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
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

proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc early_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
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
set early_trunk {}
set net $trunk_tap
for {set hop 0} {$hop <= $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / $hops}]
    set y [expr {$y0 + ($y1 - $y0) * $hop / $hops}]
    set net [early_buffer early_trunk_$hop BUFx16f_ASAP7_75t_L $net $x $y]
    lappend early_trunk [$early_block findInst early_trunk_$hop]
}
set early_net $net
foreach unit $early_units {
    $unit disconnect
    $unit connect $early_net
}

# Branch from the trunk to the gates and the ungated registers, balanced through the gates' own trees
early_clock_tree 10 [$early_net getName] -buf_list $early_buffers

# Trim
# The branch comes out well ahead of the bound, and its parts some 20 ps apart. Its cells then change Vt one
# step at a time, nearest the register first, and a change stays if it brings the registers nearer the band
# of early_spread below early_limit ahead of the mean at SS. RVT slows a cell about twice as much at SS as at
# FF, so most of the advance that hold needs at FF stays while the offset that sign-off bounds at SS comes
# down.
set early_limit 55.0
set early_spread 3.0
set early_scene func_SS
set ::clock_tree_built 1
foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement

set early_leaves {}
foreach name $early_registers {
    set pin [[$early_block findInst $name] findITerm CLK]
    dict lappend early_leaves [[early_driver [$pin getNet]] getName] $pin
}
set early_reps [lmap {leaf pins} $early_leaves { lindex $pins 0 }]
set early_weights [lmap {leaf pins} $early_leaves { llength $pins }]
set early_paths {}
foreach rep $early_reps {
    set cells {}
    set net [$rep getNet]
    while 1 {
        set driver [early_driver $net]
        if {$driver eq "" || $driver in $early_trunk} break
        lappend cells [$driver getName]
        set net [[early_input $driver] getNet]
    }
    dict set early_paths $rep [concat $cells [lreverse [lmap cell $early_trunk { $cell getName }]]]
}

# Mean arrival, with the branch's registers counted by their leaf
set sinks 0
set total 0.0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [early_clock_gate [$early_block findInst [get_full_name $cell]]]} continue
    set time [early_arrival $pin $early_scene]
    if {$time eq ""} continue
    incr sinks
    set total [expr {$total + $time}]
}
proc early_times {} {
    lmap rep $::early_reps { early_arrival [early_pin $rep] $::early_scene }
}
proc early_weighted {times} {
    tcl::mathop::+ {*}[lmap time $times weight $::early_weights { expr {$time * $weight} }]
}
set early_others [expr {$total - [early_weighted [early_times]]}]

proc early_offsets {} {
    set times [early_times]
    set mean [expr {($::early_others + [early_weighted $times]) / $::sinks}]
    set offsets {}
    foreach rep $::early_reps time $times { dict set offsets $rep [expr {$mean - $time}] }
    return $offsets
}

# Distance of a register from the band, and the weighted sum of squares over the branch
proc early_miss {offset} {
    expr {$offset > $::early_limit ? $offset - $::early_limit :
        ($offset < $::early_limit - $::early_spread ? $offset - $::early_limit + $::early_spread : 0.0)}
}
proc early_cost {offsets} {
    set cost 0.0
    foreach weight $::early_weights offset [dict values $offsets] {
        set cost [expr {$cost + $weight * [early_miss $offset] ** 2}]
    }
    return $cost
}

# Cells one step slower (step 1) or faster (-1) than a cell of the branch: the next Vt (SLVT, LVT, RVT), or
# for a buffer the next three sizes
set early_sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3}
proc early_options {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base vt]} { return {} }
    set options {}
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index >= 0 && $index < [llength $order]} { lappend options ${base}_ASAP7_75t_[lindex $order $index] }
    set size [lsearch $::early_sizes $base]
    if {$size >= 0} {
        foreach distance {1 2 3} {
            set index [expr {$size + $step * $distance}]
            if {$index >= 0 && $index < [llength $::early_sizes]} {
                lappend options [lindex $::early_sizes $index]_ASAP7_75t_$vt
            }
        }
    }
    lmap option $options { expr {[[ord::get_db] findMaster $option] eq "NULL" ? [continue] : $option} }
}

# The best change on the path of one register that lowers the cost, made; empty if there is none
proc early_try {offsets rep} {
    set cost [early_cost $offsets]
    set step [expr {[early_miss [dict get $offsets $rep]] > 0 ? 1 : -1}]
    foreach name [dict get $::early_paths $rep] {
        set inst [$::early_block findInst $name]
        set cell [get_cells [string map {\\ {}} $name]]
        set master [[$inst getMaster] getName]
        set best ""
        foreach other [early_options $inst $step] {
            replace_cell $cell $other
            set trial [early_offsets]
            if {[early_cost $trial] < $cost - 0.01} {
                set cost [early_cost $trial]
                set best [list $other $trial]
            }
        }
        if {$best ne ""} {
            replace_cell $cell [lindex $best 0]
            return [lindex $best 1]
        }
        replace_cell $cell $master
    }
    return ""
}

set offsets [early_offsets]
puts [format "early branch before trim: %.1f to %.1f ps ahead of the mean at SS" \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
set changes 0
set stuck {}
while {$changes < 300} {
    set worst ""
    set miss 0.0
    dict for {rep offset} $offsets {
        if {$rep in $stuck} continue
        if {abs([early_miss $offset]) > $miss} {
            set worst $rep
            set miss [expr {abs([early_miss $offset])}]
        }
    }
    if {$worst eq ""} break
    set trial [early_try $offsets $worst]
    if {$trial eq ""} {
        lappend stuck $worst
        continue
    }
    set offsets $trial
    set stuck {}
    incr changes
}
puts [format "early branch after trim, before new estimates: %.1f to %.1f" \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
estimate_parasitics -placement
set offsets [early_offsets]
puts [format "early branch after %d changes of Vt: %.1f to %.1f ps ahead of the mean at SS" $changes \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
