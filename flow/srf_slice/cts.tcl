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
        # The tree builder gives the macros a tree of their own, clocked well apart from the registers
        # around them, so their clock pins are taken off the net here and hung on the register tree below.
        set macro_clock_pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set iterm [$inst findITerm $macro_clock_pin]
                lappend macro_clock_pins $iterm
                $iterm disconnect
            }
        }

        # Tree
        clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
            {*}$::env(CTS_OPTIONS)

        # Macro clocks on the tree
        # Each column of macros gets a buffer beside its clock pins, fed from the input net of the nearest
        # leaf buffer on a branch without a clock gate, so the macros are clocked about as late as the
        # registers next to them and never through a gate.
        set columns {}
        foreach iterm $macro_clock_pins {
            dict lappend columns [lindex [pin_center $iterm] 0] $iterm
        }
        set free_leaves {}
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]] && [clock_leaf $inst] && \
                [on_free_branch [[$inst findITerm A] getNet]]} {
                lappend free_leaves $inst
            }
        }
        set column_index 0
        dict for {x pins} $columns {
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [pin_center $iterm] 1}]] / [llength $pins]}]
            set nearest ""
            set nearest_distance inf
            foreach inst $free_leaves {
                lassign [$inst getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} {
                utl::error FLW 40 "no leaf buffer on a free branch of the clock tree for the macros"
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] \
                clkbuf_macros_$column_index]
            set net [odb::dbNet_create $block clknet_macros_$column_index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            foreach iterm $pins {
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "macro clocks: %d pins on %s, fed beside %s, %.1f um away" [llength $pins] \
                [$net getName] [$nearest getName] [microns $nearest_distance]]
            incr column_index
        }
        global_connect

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
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
        report_clock_skew -digits 1 > $reports/5_2_repair.skew.rpt
        report_stage_timing 5_2_repair
        report_floorplan_figures $reports/5_2_repair.area.rpt
        save_stage $stage_dir 5_2_repair
    }
}
