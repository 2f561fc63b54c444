# Stage reports: slack in each mode and corner, limits, area, and the worst paths to a file

proc scene_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc stage_reports {stage} {
    set out $::env(TOP_OUT)
    report_design_area
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            puts [format "%s %-8s setup %8s  hold %8s" $stage $scene [scene_slack $scene max] [scene_slack $scene min]]
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    early_reports
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $out/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $out/${stage}_hold.rpt
}

# Early branch: offsets from the mean, the hops out of and into the group, and shift hold at its edge
# The group is found from the branch's trunk buffers down, so that every stage after the tree reports it.
proc early_branch_pins {} {
    set block [ord::get_db_block]
    set pins {}
    set todo [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] early_trunk_*]
    set todo [lmap name $todo { $block findInst $name }]
    set seen {}
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match clkbuf* [$cell getName]] || [string match early_trunk_* [$cell getName]] \
                    || [string match ICG* $master]} {
                    lappend todo $cell
                } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins "[string map {\\ {}} [$cell getName]]/CLK"]
                }
            }
        }
    }
    return $pins
}

proc early_reports {} {
    set clocks [early_branch_pins]
    if {![llength $clocks]} return
    set names [lmap pin $clocks { get_full_name [get_cells -of_objects $pin] }]
    foreach name $names { set early($name) 1 }
    foreach scene {func_SS func_FF} {
        if {$scene ni [lmap other [sta::scenes] { $other name }]} continue
        set mean [mean_clock_arrival core_clk $scene]
        set times {}
        foreach pin $clocks {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> first last]} {
                lappend times [expr {$mean - ($first + $last) / 2}]
            }
        }
        puts [format "early branch %s: %d registers, %.1f to %.1f ps ahead of the mean (%.1f ps)" $scene \
            [llength $clocks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }
    foreach {label scene pin} {"out of the group, hold" func_FF D "out of the group, shift hold" shift_FF SI} {
        if {$scene ni [lmap other [sta::scenes] { $other name }]} continue
        foreach path [find_timing_paths -from $clocks -path_delay min -scenes $scene -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set end [get_property $path endpoint]
            set name [get_full_name $end]
            if {![llength [get_ports -quiet $name]]} {
                if {[info exists early([get_full_name [get_cells -of_objects $end]])]} continue
                if {[get_property $end lib_pin_name] ne $pin} continue
            }
            puts [format "early branch %s at %s: %.1f ps to %s" $label $scene [get_property $path slack] $name]
            break
        }
    }
    set data [concat {*}[lmap name $names { get_pins -quiet $name/D }]]
    foreach path [find_timing_paths -to $data -path_delay max -scenes func_SS -group_path_count 20000 \
            -endpoint_path_count 20 -sort_by_slack] {
        set start [get_property $path startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} continue
        if {[info exists early([get_full_name [get_cells -of_objects $start]])]} continue
        puts [format "early branch into the group, setup at func_SS: %.1f ps from %s" [get_property $path slack] \
            [get_full_name $start]]
        break
    }
}
