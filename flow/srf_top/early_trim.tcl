# srf_top: trim of the early branch of the clock tree, at the clock tree and on later stages' wires

proc early_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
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

proc early_times {} {
    lmap rep $::early_reps { early_arrival [early_pin $rep] $::early_scene }
}
proc early_weighted {times} {
    tcl::mathop::+ {*}[lmap time $times weight $::early_weights { expr {$time * $weight} }]
}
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
    if {$size >= 0 && $::early_resize} {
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

# Trim
# The cells of the branch change Vt, or buffers their size where resize is set, one step at a time and
# nearest the register first. A change stays if it brings the registers nearer the band of spread ps below
# limit ps ahead of the mean at SS. RVT slows a cell about twice as much at SS as at FF, so most of the
# advance that hold needs at FF stays while the offset that sign-off bounds at SS comes down. The branch and
# its registers are found from the trunk's buffers (early_trunk_*) down.
proc early_trim {limit spread resize} {
    set ::early_limit $limit
    set ::early_spread $spread
    set ::early_resize $resize
    set ::early_scene func_SS
    set ::early_block [ord::get_db_block]
    set trunk [lsort -dictionary [lsearch -all -inline -glob [lmap inst [$::early_block getInsts] { $inst getName }] early_trunk_*]]
    if {![llength $trunk]} return

    set parent {}
    set leaves {}
    set todo [list [$::early_block findInst [lindex $trunk 0]]]
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set cell [$load getInst]
                if {[dict exists $parent [$cell getName]]} continue
                if {[string match clkbuf* [$cell getName]] || [string match early_trunk_* [$cell getName]] \
                    || [early_clock_gate $cell]} {
                    dict set parent [$cell getName] [$inst getName]
                    lappend todo $cell
                } elseif {[[$load getMTerm] getName] eq "CLK"} {
                    dict lappend leaves [$inst getName] $load
                }
            }
        }
    }
    set ::early_reps [lmap {leaf pins} $leaves { lindex $pins 0 }]
    set ::early_weights [lmap {leaf pins} $leaves { llength $pins }]
    set ::early_paths {}
    foreach {leaf pins} $leaves {
        set cells [list $leaf]
        while {[dict exists $parent [lindex $cells end]]} { lappend cells [dict get $parent [lindex $cells end]] }
        dict set ::early_paths [lindex $pins 0] $cells
    }

    # Mean arrival, with the branch's registers counted by their leaf
    set ::sinks 0
    set total 0.0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [early_clock_gate [$::early_block findInst [get_full_name $cell]]]} continue
        set time [early_arrival $pin $::early_scene]
        if {$time eq ""} continue
        incr ::sinks
        set total [expr {$total + $time}]
    }
    set ::early_others [expr {$total - [early_weighted [early_times]]}]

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
    puts [format "early branch after %d changes: %.1f to %.1f ps ahead of the mean at SS" $changes \
        [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
}
