# srf_slice clock tree, one step a session: the tree, then timing repair behind it
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/srf_slice/report.tcl

set block [ord::get_db_block]
set step $::env(CTS_STEP)
set reports $stage_dir/reports
file mkdir $reports

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock buffer that drives register clock pins
proc clock_leaf {inst} {
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A clock net reached from the clock port through buffers alone
proc on_free_branch {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

switch $step {
    tree {
        # Macro clocks off the tree
        # The tree builder gives the macros and their clock gate a tree of their own, clocked well apart
        # from the registers around them, so the gate's clock pin and the macros' clock pins are taken off
        # their nets here and hung on the register tree below.
        set macro_clock_pins {}
        set macro_gates {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set iterm [$inst findITerm $macro_clock_pin]
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal] && [lsearch -exact $macro_gates [$driver getInst]] < 0} {
                        lappend macro_gates [$driver getInst]
                    }
                }
                lappend macro_clock_pins $iterm
                $iterm disconnect
            }
        }
        if {[llength $macro_gates] != 1 || ![string match ICG* [[[lindex $macro_gates 0] getMaster] getName]]} {
            utl::error FLW 41 "the macros' clocks come from [lmap inst $macro_gates {$inst getName}], not one clock gate"
        }
        set macro_gate [lindex $macro_gates 0]
        [$macro_gate findITerm CLK] disconnect

        # Tree
        clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
            {*}$::env(CTS_OPTIONS)

        # Macro gate on the tree
        # The gate stands between the macros' clock pins, and each column of macros gets a buffer behind it.
        # The gate and a column buffer take about 135 ps at SS where a leaf buffer takes about 25, so the
        # gate takes its clock from a net above the nearest leaf buffer on a branch without a clock gate.
        # Which net is decided below by timing, once the macros hang behind the gate.
        set pin_x [lmap iterm $macro_clock_pins {lindex [pin_center $iterm] 0}]
        set pin_y [lmap iterm $macro_clock_pins {lindex [pin_center $iterm] 1}]
        set gate_x [expr {round([tcl::mathop::+ {*}$pin_x] / [llength $pin_x])}]
        set gate_y [expr {round([tcl::mathop::+ {*}$pin_y] / [llength $pin_y])}]
        set free_leaves {}
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]] && [clock_leaf $inst] && \
                [on_free_branch [[$inst findITerm A] getNet]]} {
                lappend free_leaves $inst
            }
        }
        set nearest ""
        set nearest_distance inf
        foreach inst $free_leaves {
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
            if {$distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 40 "no leaf buffer on a free branch of the clock tree for the macros"
        }
        # The nets from the leaf buffer's input up to the clock port
        set feeds [list [[$nearest findITerm A] getNet]]
        while {[llength [[lindex $feeds end] getBTerms]] == 0} {
            set driver ""
            foreach iterm [[lindex $feeds end] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            lappend feeds [[$driver findITerm A] getNet]
        }
        [$macro_gate findITerm CLK] connect [lindex $feeds 0]
        $macro_gate setLocation $gate_x $gate_y
        $macro_gate setPlacementStatus PLACED
        set gate_net [[$macro_gate findITerm GCLK] getNet]
        $gate_net setSigType CLOCK

        # Macro clocks behind the gate
        set columns {}
        foreach iterm $macro_clock_pins {
            dict lappend columns [lindex [pin_center $iterm] 0] $iterm
        }
        set column_index 0
        dict for {x pins} $columns {
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [pin_center $iterm] 1}]] / [llength $pins]}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] \
                clkbuf_macros_$column_index]
            set net [odb::dbNet_create $block clknet_macros_$column_index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $gate_net
            [$buffer findITerm Y] connect $net
            foreach iterm $pins {
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "macro clocks: %d pins on %s behind the gate" [llength $pins] [$net getName]]
            incr column_index
        }
        global_connect

        # Feed of the macro gate by timing
        # Of the nets above the leaf buffer, the gate takes the one that brings the macros' clock pins
        # nearest the registers' mean late clock arrival at SS, so that the macros are clocked about as late
        # as the registers that drive and capture them. A fixed count of levels, as before, depends on the
        # depth of the tree: once the estimates followed the extraction rules, the tree lost a level and
        # three levels reached the clock port, which clocked the macros about 40 ps early.
        set ::clock_tree_built 1
        set_propagated_clock [all_clocks]
        set macro_clock_sta_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] \
            -filter "lib_pin_name == $macro_clock_pin"]
        set register_clock_pins [all_registers -clock_pins]
        set best ""
        set best_gap inf
        foreach feed $feeds {
            [$macro_gate findITerm CLK] disconnect
            [$macro_gate findITerm CLK] connect $feed
            estimate_parasitics -placement
            set macro_sum 0.0
            foreach pin $macro_clock_sta_pins {
                set macro_sum [expr {$macro_sum + [get_property $pin arrival_max_rise]}]
            }
            set macro_mean [expr {$macro_sum / [llength $macro_clock_sta_pins]}]
            set register_sum 0.0
            foreach pin $register_clock_pins {
                set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
            }
            set register_mean [expr {$register_sum / [llength $register_clock_pins]}]
            puts [format "macro gate feed %s: macros %.1f ps, register mean %.1f ps" [$feed getName] $macro_mean \
                $register_mean]
            if {abs($macro_mean - $register_mean) < $best_gap} {
                set best $feed
                set best_gap [expr {abs($macro_mean - $register_mean)}]
            }
        }
        [$macro_gate findITerm CLK] disconnect
        [$macro_gate findITerm CLK] connect $best
        puts [format "macro gate: %s fed from %s, %.1f ps from the register mean, %.1f um from %s" \
            [$macro_gate getName] [$best getName] $best_gap [microns $nearest_distance] [$nearest getName]]

        # Scan chains by clock leaf
        # The chains were stitched by place, so they hop between leaves and clock gates all over the slice,
        # and most of those hops would take a hold buffer.
        source $repo/flow/lib/scan_reorder.tcl
        reorder_scan_chains 0 [expr {$scan_chains - 1}] [lmap pattern $scan_chain_end_avoid {
            string map {* .*} ^$pattern
        }]

        # Legal placement
        detailed_placement
        check_placement -verbose

        estimate_parasitics -placement
        report_clock_skew -digits 1 > $reports/5_1_cts.skew.rpt
        puts [read [set channel [open $reports/5_1_cts.skew.rpt]]][close $channel]
        report_stage_timing 5_1_cts
        save_stage $stage_dir 5_1_cts
    }
    repair {
        # Repair at both corners in both modes
        # The port budgets were read with the tree built, so they count from the registers' mean arrival.
        estimate_parasitics -placement
        report_stage_timing 5_2_before
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        repair_missed_hold $hold_margin
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
        report_clock_skew -digits 1 > $reports/5_2_repair.skew.rpt
        report_stage_timing 5_2_repair
        report_floorplan_figures $reports/5_2_repair.area.rpt
        save_stage $stage_dir 5_2_repair
    }
}
