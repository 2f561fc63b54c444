# Holds the final layouts and netlists of the slice and the top to the targets that sign-off does not
# measure, one line for each target, and exits 1 if any fails.
# Usage: tclsh scripts/check_targets.tcl -platform PLATFORM_DIR [-targets LIST] [-NAME FILE ...]
# The files default to the final views under build/. A target whose input is missing fails.

array set option {
    -targets {utilization channels slvt withdrawn layers pins orientation}
    -slice_def build/srf_slice/final/srf_slice.def
    -slice_netlist build/srf_slice/final/srf_slice.v
    -slice_synth build/srf_slice/synth/srf_slice.v
    -slice_runs build/srf_slice
    -slice_lef build/srf_slice/views/srf_slice.lef
    -top_def build/srf_top/final/srf_top.def
    -top_netlist build/srf_top/final/srf_top.v
    -top_synth build/srf_top/synth/srf_top.v
    -handoff_netlists {build/handoff/srf_slice/srf_slice.v build/handoff/srf_top/srf_top.v}
}
array set option $argv
if {![info exists option(-platform)]} {
    puts stderr "check_targets: -platform is missing"
    exit 2
}

# Targets of the specification
set target_utilization 0.52
set utilization_tolerance 0.01
set channel_limit 12.0
set slvt_limit 0.28
set withdrawn_shape fakeram7_64x256
set slice_top_level 6
set top_signal_level 7
set supply_only_levels {8 9}
set slice_pin_edge north
set top_pin_edges {
    west {m2s_* bret_*}
    east {breq_* drs_*}
    south {axil_* scan_* clk core_rst_n ctl_rst_n ctl_phase}
}
set bank_orientations {0 R180 1 MY 2 MX 3 R0}
set slice_orientations {south R0 north MX}
set slices 8

set failures 0
set checked 0

proc result {name figure limit pass} {
    incr ::checked
    if {!$pass} {
        incr ::failures
    }
    puts [format "%-24s %-62s %-26s %s" $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc need {name args} {
    foreach path $args {
        if {![file exists $path]} {
            result $name "missing: $path" "" 0
            return 0
        }
    }
    return 1
}

proc percent {value} {
    format "%.2f%%" [expr {100.0 * $value}]
}

proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# LEF sizes in um
proc read_sizes {paths} {
    set sizes {}
    foreach path $paths {
        set file [open $path]
        set macro ""
        while {[gets $file line] >= 0} {
            if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
                continue
            }
            if {$macro ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
                dict set sizes $macro [list $width $height]
                set macro ""
            }
        }
        close $file
    }
    return $sizes
}

# DEF orientations in OpenROAD's names, and the transform of a point relative to a placed origin
set orient_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}

proc transform {orient x y} {
    switch $orient {
        N {list $x $y}
        S {list [expr {-$x}] [expr {-$y}]}
        W {list [expr {-$y}] $x}
        E {list $y [expr {-$x}]}
        FN {list [expr {-$x}] $y}
        FS {list $x [expr {-$y}]}
        FW {list $y $x}
        FE {list [expr {-$y}] [expr {-$x}]}
    }
}

set metal_levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}

proc metal_level {layer} {
    expr {[dict exists $::metal_levels $layer] ? [dict get $::metal_levels $layer] : 0}
}

# DEF reader
# Keeps the die, the rows' extent, the count of each master, the placement of the masters in KEEP, the
# signal pins with their shapes, and the highest metal of each net's wires and vias.
proc read_def {path keep} {
    set def {}
    foreach key {counts placed pins signal supply supply_use} {
        set $key {}
    }
    set vias {}
    set section ""
    set rows {}
    set net ""
    set pin ""
    set levels $::metal_levels
    set file [open $path]
    fconfigure $file -translation lf -buffersize 1048576
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne " "} {
            if {[regexp {^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s} $line -> section]} {
                continue
            }
            if {[string match "END *" $line]} {
                set section ""
                continue
            }
        }
        switch $section {
            "" {
                if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
                    dict set def dbu $dbu
                } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
                    dict set def die [list $x0 $y0 $x1 $y1]
                } elseif {[regexp {^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)} $line -> x y count - step]} {
                    lappend rows [list $x $y [expr {$x + $count * $step}]]
                }
            }
            VIAS {
                if {[regexp {^\s*-\s+(\S+)} $line -> via]} {
                    dict set vias $via 0
                }
                foreach {- level} [regexp -all -inline {\mM(\d+)\M} $line] {
                    if {$level > [dict get $vias $via]} {
                        dict set vias $via $level
                    }
                }
            }
            COMPONENTS {
                if {[string match "*- *" [string range $line 0 5]]} {
                    set master [lindex $line 2]
                    dict incr counts $master
                    set component [expr {$master in $keep ? [lrange $line 1 2] : ""}]
                }
                if {$component ne "" && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> x y orient]} {
                    lappend placed [list {*}$component $x $y $orient]
                    set component ""
                }
            }
            PINS {
                if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
                    set pin [list $name SIGNAL]
                    set shapes {}
                }
                if {[regexp {\+\s+USE\s+(\w+)} $line -> use]} {
                    lset pin 1 $use
                }
                if {[regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x0 y0 x1 y1]} {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                }
                if {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> x y orient]} {
                    foreach shape $shapes {
                        lassign $shape layer x0 y0 x1 y1
                        lassign [transform $orient $x0 $y0] ax ay
                        lassign [transform $orient $x1 $y1] bx by
                        lappend pins [list {*}$pin $layer \
                            [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
                            [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
                    }
                    set shapes {}
                }
            }
            SPECIALNETS - NETS {
                # A wire line names its layer behind ROUTED or NEW and may end on a via.
                set kind [expr {$section eq "NETS" ? "signal" : "supply"}]
                if {[string match "*- *" [string range $line 0 5]]} {
                    set net [lindex $line 1]
                    dict set $kind $net 0
                }
                if {$kind eq "supply" && [regexp {\+\s+USE\s+(\w+)} $line -> use]} {
                    dict set supply_use $net $use
                }
                set at [lsearch -exact $line NEW]
                if {$at < 0} {
                    set at [lsearch -exact $line ROUTED]
                }
                if {$at < 0} {
                    continue
                }
                set layer [lindex $line $at+1]
                set top [expr {[dict exists $levels $layer] ? [dict get $levels $layer] : 0}]
                set end [expr {[lindex $line end] eq ";" ? [llength $line] - 2 : [llength $line] - 1}]
                set via [lindex $line $end]
                if {[lindex $line $end-1] eq ")" && [string is alpha [string index $via 0]] && $via ni {RECT MASK}} {
                    if {![dict exists $vias $via]} {
                        # The technology's own vias are named by their two metals (VIA12 to VIA9Pad).
                        if {![regexp {^VIA\d(\d|Pad)$} $via -> high]} {
                            error "$path: via $via of net $net is not known"
                        }
                        dict set vias $via [metal_level [expr {$high eq "Pad" ? "Pad" : "M$high"}]]
                    }
                    set top [expr {max($top, [dict get $vias $via])}]
                }
                if {$top > [dict get [set $kind] $net]} {
                    dict set $kind $net $top
                }
            }
        }
    }
    close $file
    foreach key {counts placed pins signal supply supply_use} {
        dict set def $key [set $key]
    }

    # The core spans the rows, which are cut around macros and slices.
    if {[llength $rows] == 0} {
        dict set def core [dict get $def die]
        return $def
    }
    set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
    set row_height [expr {[llength $row_ys] > 1 ? [lindex $row_ys 1] - [lindex $row_ys 0] : 0}]
    dict set def core [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [lindex $row_ys 0] \
        [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] [expr {[lindex $row_ys end] + $row_height}]]
    return $def
}

# Area of the placed cells and macros over the core, fillers apart
proc utilization {def sizes} {
    set used 0.0
    dict for {master count} [dict get $def counts] {
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $sizes $master]} {
            error "no size for $master"
        }
        lassign [dict get $sizes $master] width height
        set used [expr {$used + $count * $width * $height}]
    }
    set dbu [dict get $def dbu]
    lassign [dict get $def core] x0 y0 x1 y1
    expr {$used / (($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu))}
}

# Standard cells of a netlist by master, and the lines that name the withdrawn shape
proc read_netlist {path} {
    set counts {}
    set withdrawn 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string first $::withdrawn_shape $line] >= 0} {
            incr withdrawn
        }
        if {[regexp {^\s*(\w+)\s+\S+\s*\(} $line -> master]} {
            dict incr counts $master
        }
    }
    close $file
    list $counts $withdrawn
}

proc logic_cells {counts} {
    set all 0
    set slvt 0
    dict for {master count} $counts {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        incr all $count
        if {$vt eq "SL"} {
            incr slvt $count
        }
    }
    list $slvt $all
}

# The run whose stage file equals a final view
proc source_run {final runs stage} {
    foreach folder [lsort [glob -nocomplain -type d [file join $runs *]]] {
        set candidate [file join $folder $stage]
        if {[file exists $candidate] && [file size $candidate] == [file size $final]
                && ![catch {exec cmp -s $candidate $final}]} {
            return $folder
        }
    }
    return ""
}

set platform $option(-platform)
set cell_lefs [list $platform/lef/fakeram7_128x64.lef]
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set targets $option(-targets)
set need_slice [expr {[llength [lsearch -all -inline -regexp $targets {utilization|layers|pins|orientation}]] > 0}]
set need_top [expr {[llength [lsearch -all -inline -regexp $targets {channels|layers|pins|orientation}]] > 0}]
if {$need_slice && [file exists $option(-slice_def)]} {
    set slice_def [read_def $option(-slice_def) fakeram7_128x64]
}
if {$need_top && [file exists $option(-top_def)]} {
    set top_def [read_def $option(-top_def) srf_slice]
}
puts [format "%-24s %-62s %-26s %s" target figure limit result]

# Utilization of the slice
# The floorplan sizes the core for the cells as they stand at placement: the scan-swapped cells with their
# taps (stage 3_scan), a buffer at every signal port but the clock, and the macros. That figure is held
# to the target. The placed and routed figures add the repairs, the tree and the hold buffers.
if {"utilization" in $targets && [need utilization $option(-slice_def) {*}$cell_lefs]} {
    set sizes [read_sizes $cell_lefs]
    set run [source_run $option(-slice_def) $option(-slice_runs) 6_3_finish.def]
    if {$run eq ""} {
        result utilization "no run under $option(-slice_runs) holds this DEF" "" 0
    } elseif {[need utilization $run/3_scan.def $run/4_4_placed.def]} {
        set scan_def [read_def $run/3_scan.def {}]
        set port_buffers [llength [lsearch -all -inline -not -index 0 \
            [lsearch -all -inline -index 1 [lsort -unique -index 0 [dict get $scan_def pins]] SIGNAL] clk]]
        set counts [dict get $scan_def counts]
        dict incr counts BUFx2_ASAP7_75t_R $port_buffers
        dict set scan_def counts $counts
        set sized [utilization $scan_def $sizes]
        set placed [utilization [read_def $run/4_4_placed.def {}] $sizes]
        set routed [utilization $slice_def $sizes]
        result utilization \
            "[percent $sized] at the floorplan ([file tail $run]), placed [percent $placed], routed [percent $routed]" \
            "[percent $target_utilization] ±[expr {round(100 * $utilization_tolerance)}] point" \
            [expr {abs($sized - $target_utilization) <= $utilization_tolerance}]
    }
}

# Plain channels between neighbouring slices of a row
if {"channels" in $targets && [need channels $option(-top_def) $option(-slice_lef)]} {
    lassign [dict get [read_sizes $option(-slice_lef)] srf_slice] width height
    set dbu [dict get $top_def dbu]
    set rows {}
    foreach component [dict get $top_def placed] {
        lassign $component name master x y
        dict lappend rows $y $x
    }
    set channels {}
    dict for {y xs} $rows {
        set xs [lsort -integer $xs]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            lappend channels [expr {($right - $left) / double($dbu) - $width}]
        }
    }
    set count [llength [dict get $top_def placed]]
    if {$count != $slices || [dict size $rows] != 2} {
        result channels "$count slices in [dict size $rows] rows" "$slices slices in 2 rows" 0
    } else {
        set widest [tcl::mathfunc::max {*}$channels]
        result channels [format "widest %.3f um, narrowest %.3f um, of %d" $widest \
            [tcl::mathfunc::min {*}$channels] [llength $channels]] \
            "$channel_limit um" [expr {$widest <= $channel_limit}]
    }
}

# SLVT share of the logic cells, fillers and taps apart
if {"slvt" in $targets && [need slvt $option(-slice_netlist) $option(-top_netlist)]} {
    lassign [read_netlist $option(-slice_netlist)] slice_counts
    lassign [read_netlist $option(-top_netlist)] top_counts
    lassign [logic_cells $slice_counts] slice_slvt slice_all
    lassign [logic_cells $top_counts] top_slvt top_all
    set instances [expr {[dict exists $top_counts srf_slice] ? [dict get $top_counts srf_slice] : 0}]
    set chip_slvt [expr {$instances * $slice_slvt + $top_slvt}]
    set chip_all [expr {$instances * $slice_all + $top_all}]
    foreach {name slvt all} [list "slvt srf_slice" $slice_slvt $slice_all "slvt srf_top" $top_slvt $top_all \
            "slvt chip" $chip_slvt $chip_all] {
        set share [expr {$all ? double($slvt) / $all : 1.0}]
        result $name "[percent $share] ([grouped $slvt] of [grouped $all] cells)" "[percent $slvt_limit]" \
            [expr {$all > 0 && $share <= $slvt_limit}]
    }
    if {$instances != $slices} {
        result "slvt chip" "$instances slice instances in the top" "$slices" 0
    }
}

# Withdrawn macro shape in any netlist
if {"withdrawn" in $targets} {
    set netlists [concat [list $option(-slice_synth) $option(-slice_netlist) $option(-top_synth) \
        $option(-top_netlist)] $option(-handoff_netlists)]
    if {[need withdrawn {*}$netlists]} {
        set named {}
        foreach netlist $netlists {
            lassign [read_netlist $netlist] - lines
            if {$lines} {
                lappend named "[file tail $netlist] ($lines)"
            }
        }
        set figure [expr {[llength $named] ? "$withdrawn_shape in [join $named {, }]" : \
            "no $withdrawn_shape in [llength $netlists] netlists"}]
        result withdrawn $figure none [expr {[llength $named] == 0}]
    }
}

# Routing layers: the highest metal of every signal and supply net, pins included
proc layer_result {name def signal_limit supply_levels} {
    set worst_signal 0
    set example ""
    dict for {net level} [dict get $def signal] {
        if {$level > $worst_signal} {
            set worst_signal $level
            set example $net
        }
    }
    foreach pin [dict get $def pins] {
        set level [metal_level [lindex $pin 2]]
        if {[lindex $pin 1] ni {POWER GROUND} && $level > $worst_signal} {
            set worst_signal $level
            set example "pin [lindex $pin 0]"
        }
    }
    set supply_ok 1
    set worst_supply 0
    dict for {net level} [dict get $def supply] {
        set use [expr {[dict exists $def supply_use $net] ? [dict get $def supply_use $net] : "SIGNAL"}]
        if {$use ni {POWER GROUND}} {
            set supply_ok 0
        }
        set worst_supply [expr {max($worst_supply, $level)}]
    }
    set supply [expr {$worst_supply ? "supply up to M$worst_supply" : "no supply wiring"}]
    set figure "signal up to M$worst_signal ($example), $supply"
    if {!$supply_ok} {
        append figure ", special wiring on signal nets"
    }
    set supply_limit [tcl::mathfunc::max $signal_limit {*}$supply_levels]
    result $name $figure "signal M$signal_limit, supply M$supply_limit" \
        [expr {$supply_ok && $worst_signal <= $signal_limit && $worst_supply <= $supply_limit}]
}

if {"layers" in $targets} {
    if {[need "layers srf_slice" $option(-slice_def)]} {
        layer_result "layers srf_slice" $slice_def $slice_top_level {}
    }
    if {[need "layers srf_top" $option(-top_def)]} {
        layer_result "layers srf_top" $top_def $top_signal_level $supply_only_levels
    }
}

# Pin sides: the die edge that each signal pin's shape touches
proc pin_edge {die pin} {
    lassign $die dx0 dy0 dx1 dy1
    lassign [lrange $pin 3 6] x0 y0 x1 y1
    set edges {}
    if {$x0 <= $dx0} { lappend edges west }
    if {$x1 >= $dx1} { lappend edges east }
    if {$y0 <= $dy0} { lappend edges south }
    if {$y1 >= $dy1} { lappend edges north }
    expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}
}

proc pin_result {name def wanted} {
    set count 0
    set wrong {}
    foreach pin [lsort -unique -index 0 [dict get $def pins]] {
        if {[lindex $pin 1] in {POWER GROUND}} {
            continue
        }
        incr count
        set edge [pin_edge [dict get $def die] $pin]
        set expected ""
        foreach {side patterns} $wanted {
            foreach pattern $patterns {
                if {$expected eq "" && [string match $pattern [lindex $pin 0]]} {
                    set expected $side
                }
            }
        }
        if {$edge ne $expected} {
            lappend wrong "[lindex $pin 0] $edge"
        }
    }
    set figure "$count signal pins, [llength $wrong] off their edge"
    if {[llength $wrong]} {
        append figure " ([join [lrange $wrong 0 2] {, }])"
    }
    set sides [join [lmap {side patterns} $wanted {string cat $side}] ", "]
    result $name $figure $sides [expr {$count > 0 && [llength $wrong] == 0}]
}

if {"pins" in $targets} {
    if {[need "pins srf_slice" $option(-slice_def)]} {
        pin_result "pins srf_slice" $slice_def [list $slice_pin_edge *]
    }
    if {[need "pins srf_top" $option(-top_def)]} {
        pin_result "pins srf_top" $top_def $top_pin_edges
    }
}

# Macro orientation: the slice's banks, and the slices in the top's rows
if {"orientation" in $targets} {
    if {[need "orientation srf_slice" $option(-slice_def)]} {
        set found {}
        set pass 1
        foreach component [lsort -index 0 [dict get $slice_def placed]] {
            lassign $component name master x y orient
            set orient [dict get $orient_names $orient]
            set bank ""
            if {![regexp {bank\\?\[(\d+)\\?\]} $name -> bank] || ![dict exists $bank_orientations $bank]
                    || [dict get $bank_orientations $bank] ne $orient} {
                set pass 0
            }
            lappend found "[expr {$bank ne "" ? $bank : $name}] $orient"
        }
        if {[llength $found] != [dict size $bank_orientations]} {
            set pass 0
        }
        result "orientation srf_slice" "banks [join $found {, }]" \
            "[join [lmap {bank orient} $bank_orientations {string cat "$bank $orient"}] {, }]" $pass
    }
    if {[need "orientation srf_top" $option(-top_def)]} {
        set placed [lsort -integer -index 2 [dict get $top_def placed]]
        set middle [expr {([lindex [dict get $top_def die] 1] + [lindex [dict get $top_def die] 3]) / 2}]
        set pass [expr {[llength $placed] == $slices}]
        set found {}
        foreach component $placed {
            lassign $component name master x y orient
            set row [expr {$y < $middle ? "south" : "north"}]
            set orient [dict get $orient_names $orient]
            if {[dict get $slice_orientations $row] ne $orient} {
                set pass 0
            }
            dict lappend found "$row $orient" [regsub {^u_slice_} $name {}]
        }
        # The south row holds slices 0 to 3 and the north row 4 to 7, each west to east.
        set half [expr {$slices / 2}]
        foreach row {0 1} {
            set names [lmap component [lsort -integer -index 2 [lrange [lsort -integer -index 3 $placed] \
                [expr {$row * $half}] [expr {$row * $half + $half - 1}]]] {lindex $component 0}]
            for {set column 0} {$column < $half} {incr column} {
                if {[lindex $names $column] ne "u_slice_[expr {$row * $half + $column}]"} {
                    set pass 0
                }
            }
        }
        result "orientation srf_top" [join [lmap {key names} $found {string cat "$key (slices [join $names {, }])"}] "; "] \
            "south R0, north MX" $pass
    }
}

if {$failures} {
    puts "TARGETS FAIL: $failures of $checked"
    exit 1
}
puts "TARGETS PASS: $checked"
