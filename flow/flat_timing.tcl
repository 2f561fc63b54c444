# Flat timing of srf_top with its routed slices, one mode and one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set failures {}
set started [clock milliseconds]
file mkdir $out

proc stop {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc elapsed {} {
    format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Inputs
# A file that is missing or empty stops the run before anything is read.
set libs $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc $::env(FLAT_SDC)
if {![llength $libs]} { stop "no Liberty files for $corner" }
foreach path [concat $libs [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc]] {
    if {![file isfile $path] || [file size $path] == 0} { stop "missing input $path" }
}

# Libraries
foreach lib $libs {
    read_liberty $lib
}

# Netlists
# No LEF is read, so the design links from Liberty alone and the slices stay hierarchical instances of
# srf_slice, which read_spef -path needs. Fillers and taps have no Liberty and become empty boxes.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design srf_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == srf_slice" *] { get_full_name $cell }]]
if {[llength $slices] != $::env(FLAT_SLICE_COUNT)} {
    stop "[llength $slices] instances of srf_slice, not $::env(FLAT_SLICE_COUNT)"
}
puts "flat: linked srf_top with $slices at [elapsed] s"

# Parasitics, the top's and one copy of the slice's for each instance
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
# Drivers without parasitics
# Only a driver with no net, or whose net has no load, may go without parasitics, because nothing is
# timed through it (an unused full-adder carry, for example). Any other would be timed with no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation \n]
set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
set second [lsearch -regexp $lines {Found \d+ partially unannotated drivers}]
if {$first < 0 || $second < $first} {
    stop "no count of the drivers without parasitics"
}
regexp {Found (\d+) unannotated drivers} [lindex $lines $first] -> unannotated
regexp {Found (\d+) partially unannotated drivers} [lindex $lines $second] -> partial
set drivers {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$second - 1}]] {
    if {[string trim $line] ne ""} { lappend drivers [string trim $line] }
}
if {[llength $drivers] != $unannotated} {
    stop "[llength $drivers] unannotated drivers listed, against a count of $unannotated"
}
if {$partial > 0} {
    set listed [lmap line [lrange $lines [expr {$second + 1}] end] { string trim $line }]
    lappend failures "$partial partially unannotated drivers: [join [lsearch -all -inline -not $listed {}] {, }]"
}
set allowed [open $out/unannotated.tsv w]
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend failures "unannotated driver $name is not a pin"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        puts $allowed [join [list $name none 0 allowed] \t]
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
    set load_ports [get_ports -quiet -of_objects $net -filter "direction != input"]
    set count [expr {[llength $loads] + [llength $load_ports]}]
    if {$count == 0} {
        puts $allowed [join [list $name [get_full_name $net] 0 allowed] \t]
    } else {
        puts $allowed [join [list $name [get_full_name $net] $count failed] \t]
        lappend failures "driver $name of net [get_full_name $net] has $count loads and no parasitics"
    }
}
close $allowed
puts "flat: drivers without parasitics (driver, net, loads, verdict)"
puts -nonewline [read [set listing [open $out/unannotated.tsv]]]
close $listing
set unannotated [expr {$unannotated + $partial}]
puts "flat: parasitics read at [elapsed] s"

# Constraints
# The port budgets count from the mean clock arrival of the built tree, so the flag is set before the
# SDC is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The staging-buffer macros have a typical view only. The slice's own constraints give them twice the
# design's derate, and the top's cannot name them, so the derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Clocks at every register
# A slice whose clock pin is left open has its registers unclocked, and those ends drop out of the
# slack. Every slice's pin must carry a clock, and no register may go without one.
foreach slice $slices {
    set clock_pin [get_pins $slice/clk]
    if {![llength [get_nets -of_objects $clock_pin]] || ![llength [get_property $clock_pin clocks]]} {
        lappend failures "no clock at $slice/clk"
    }
}
with_output_to_variable setup_check { check_setup -no_clock }
set unclocked 0
regexp {There are (\d+) unclocked register} $setup_check -> unclocked
if {$unclocked > 0} {
    lappend failures "$unclocked register clock pins without a clock"
}

# Slack
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "" }
    lindex $paths 0
}

proc slack_of {path} {
    if {$path eq ""} { return "none" }
    format %.1f [get_property $path slack]
}

set setup_wns [slack_of [worst max]]
set hold_wns [slack_of [worst min]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_tns [format %.1f [total_negative_slack -min]]
foreach side {setup hold} value [list $setup_wns $hold_wns] {
    if {$value eq "none"} {
        lappend failures "no $side paths"
    } elseif {$value < 0} {
        lappend failures "$side slack $value ps"
    }
}
puts "flat: timed at [elapsed] s"

# Paths across the slice edges
# Into a slice means through one of its inputs, so a path that leaves a slice and comes back through the
# top (gat_valid to gat_ready) counts there too.
set slice_inputs [get_pins -of_objects [get_cells $slices] -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects [get_cells $slices] -filter "direction == output"]
set crossing_table {}
foreach side {max min} name {setup hold} {
    foreach way {into out_of} pins [list $slice_inputs $slice_outputs] {
        set path [worst $side -through $pins]
        set start [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
        set end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
        lappend crossing_table [list $name $way [slack_of $path] $start $end]
    }
    report_checks -path_delay $side -through $slice_inputs -group_path_count 10 -fields {fanout capacitance slew} \
        -digits 1 > $out/${name}_into_slices.rpt
    report_checks -path_delay $side -through $slice_outputs -group_path_count 10 -fields {fanout capacitance slew} \
        -digits 1 > $out/${name}_out_of_slices.rpt
    report_checks -path_delay $side -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
        > $out/${name}.rpt
}

# Worst paths by slice, into and out of it
set slice_table {}
foreach slice $slices {
    set inputs [get_pins $slice/* -filter "direction == input && name != clk"]
    set outputs [get_pins $slice/* -filter "direction == output"]
    set row [list $slice]
    foreach side {max min} {
        lappend row [slack_of [worst $side -through $inputs]] [slack_of [worst $side -through $outputs]]
    }
    lappend slice_table $row
}
report_clock_skew > $out/clock_skew.rpt
report_clock_skew -hold >> $out/clock_skew.rpt

# Earliest arrival at the slice inputs
# The slice's minimum input delays count from the mean clock arrival at its own registers, so each
# group's earliest arrival is taken against the mean of the slice that it enters. The macros' clock
# pins are left out of the mean, as in the slice's constraints.
set slice_clock [get_property [lindex [get_property [get_pins [lindex $slices 0]/clk] clocks] 0] name]
set latencies [lindex [::clock_arrival::sinks $slice_clock] 1]
# The groups are read from the slice's constraints of this mode, which set a minimum input delay for each.
# Those minimums are a requirement on the top, which scripts/check_budgets.py checks on the table of each
# instance's earliest arrival by group (slice_inputs_by_instance.tsv).
set slice_sdc_text [read [set sdc_file [open $::env(FLAT_SLICE_SDC)]]]
close $sdc_file
if {![regexp {\nset min_input_groups \{(.*?)\n\}} $slice_sdc_text -> input_groups]} {
    puts "FLAT FAIL: $mode $corner: no input groups in $::env(FLAT_SLICE_SDC)"
    exit 1
}
set earliest {}
set by_instance [open $out/slice_inputs_by_instance.tsv w]
# Every input pin's earliest arrival as well, for the top's budget ECO (flow/srf_top/budget_eco.tcl)
set by_pin [open $out/slice_inputs_by_pin.tsv w]
foreach slice $slices {
    set own {}
    dict for {pin latency} $latencies {
        if {[string first $slice/ [get_full_name $pin]] == 0} { lappend own $latency }
    }
    if {![llength $own]} {
        lappend failures "no register clock arrivals in $slice"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    dict for {group patterns} $input_groups {
        set first {}
        foreach pattern $patterns {
            foreach port [get_pins $slice/$pattern -filter "direction == input"] {
                set arrival [get_property $port arrival_min]
                if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} continue
                set offset [expr {$arrival - $mean}]
                puts $by_pin [join [list $mode $corner $slice $group [format %.2f $offset] [get_full_name $port]] \t]
                if {![llength $first] || $offset < [lindex $first 0]} {
                    set first [list $offset [get_full_name $port]]
                }
                if {![dict exists $earliest $group] || $offset < [lindex [dict get $earliest $group] 0]} {
                    dict set earliest $group [list $offset [get_full_name $port] $mean]
                }
            }
        }
        if {[llength $first]} {
            puts $by_instance [join [list $mode $corner $slice $group [format %.1f [lindex $first 0]] \
                [lindex $first 1]] \t]
        } else {
            puts $by_instance [join [list $mode $corner $slice $group none none] \t]
        }
    }
}
close $by_instance
close $by_pin
set arrivals [open $out/slice_inputs.tsv w]
dict for {group patterns} $input_groups {
    if {![dict exists $earliest $group]} {
        lappend failures "no arrival at the slice inputs $patterns"
        continue
    }
    lassign [dict get $earliest $group] offset port mean
    puts $arrivals [join [list $mode $corner $group [format %.1f $offset] [format %.1f $mean] $port] \t]
}
close $arrivals

# Paths inside the slices
# A path that leaves a slice and comes back through the top also runs from its registers to its
# registers. Paths through the slices' outputs are cut to leave only those inside, so this step comes
# after every other report.
set_false_path -through $slice_outputs
set registers [all_registers -cells]
set register_names [lmap cell $registers { get_full_name $cell }]
set index 0
foreach slice $slices {
    set own [lmap at [lsearch -all -glob $register_names $slice/*] { lindex $registers $at }]
    set row [lindex $slice_table $index]
    foreach side {max min} {
        set path [worst $side -from $own -to $own]
        if {$path ne "" && (![info exists inside($side)] || [get_property $path slack] < [get_property $inside($side) slack])} {
            set inside($side) $path
        }
        lappend row [slack_of $path]
    }
    lset slice_table $index $row
    incr index
}
foreach side {max min} name {setup hold} {
    set path [expr {[info exists inside($side)] ? $inside($side) : ""}]
    set start [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
    set end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
    lappend crossing_table [list $name inside [slack_of $path] $start $end]
    if {$path ne ""} {
        report_checks -path_delay $side -through [get_property $path startpoint] -to [get_property $path endpoint] \
            -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/${name}_inside_slices.rpt
    }
}

# Results
set summary [open $out/summary.tsv w]
puts $summary [join [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $unclocked [elapsed]] \t]
close $summary
set crossings [open $out/crossings.tsv w]
foreach row $crossing_table {
    puts $crossings [join $row \t]
}
close $crossings
set by_slice [open $out/slices.tsv w]
foreach row $slice_table {
    puts $by_slice [join $row \t]
}
close $by_slice

puts ""
puts [format "%-6s %-3s %10s %10s %10s %10s %12s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated unclocked]
puts [format "%-6s %-3s %10s %10s %10s %10s %12s %10s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    $unannotated $unclocked]
puts ""
puts "Worst paths across the slice edges and inside the slices (ps)"
foreach row $crossing_table {
    lassign $row name way slack start end
    puts [format "  %-5s %-7s %8s  %s -> %s" $name $way $slack $start $end]
}
puts ""
puts "By slice (ps)"
puts [format "  %-10s %8s %8s %8s %8s %8s %8s" slice "setup into" "out of" "hold into" "out of" "setup in" "hold in"]
foreach row $slice_table {
    puts [format "  %-10s %8s %8s %8s %8s %8s %8s" {*}$row]
}
puts ""
puts "flat: $mode $corner took [elapsed] s"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLAT FAIL: $mode $corner: $failure"
    }
    exit 1
}
puts "FLAT PASS: $mode $corner"
