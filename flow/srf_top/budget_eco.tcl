# srf_top budget ECO: a delay ahead of each slice input pin that flat timing finds too early
# The slice's minimum input delays count from the mean clock arrival at the slice's own registers, a
# frame that only flat timing has: the slice's view holds what the slice needs after its own padding, and
# the top's repairs pad to that. Flat timing of the last hold repair lists every slice input pin's earliest
# arrival at FF in each mode. Each pin under its group's minimum plus TOP_BUDGET_MARGIN (ps) gets a chain of
# buffers right ahead of it, on its own branch of the net, sized to its shortfall: a buffer a round, until
# this session's estimate finds the pin's earliest arrival later by the shortfall, or TOP_BUDGET_ROUNDS
# buffers stand. Each input port that meets logic with no buffer gets one again (below). The changed nets
# are then routed again.
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/reports.tcl
set out $::env(TOP_OUT)
set platform $::env(TOP_PLATFORM)
set margin $::env(TOP_BUDGET_MARGIN)
set cell $::env(TOP_BUDGET_CELL)

# Minimums of the slice's input groups, from the slice's constraints
set text [read [set sdc [open $::env(TOP_BUDGET_SLICE_SDC)]]]
close $sdc
if {![regexp {\nset min_input_delays \{([^\}]*)\}} $text -> minimums]} {
    puts "BUDGET ECO FAIL: no minimum input delays in $::env(TOP_BUDGET_SLICE_SDC)"
    exit 1
}

# Pins under their minimum plus the margin, in either mode
set short {}
set group_of {}
foreach table $::env(TOP_BUDGET_TABLES) {
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] mode corner slice group offset pin
        if {$offset < [dict get $minimums $group] + $margin} {
            if {![dict exists $short $pin] || $offset < [dict get $short $pin]} {
                dict set short $pin $offset
                dict set group_of $pin $group
            }
        }
    }
    close $file
}
puts "budget ECO: [dict size $short] slice input pins under their minimum plus $margin ps"

set rounds $::env(TOP_BUDGET_ROUNDS)

# Gains in this session's own timing, on wires estimated from the extraction rules
estimates_from_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
set base {}
dict for {pin offset} $short {
    dict set base $pin [get_property [get_pins $pin] arrival_min]
}

remove_fillers
global_route -start_incremental
set index 0
set open [dict keys $short]
set chain {}
for {set round 1} {$round <= $rounds && [llength $open]} {incr round} {
    foreach pin $open {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name budget_buf_$index -net_name budget_net_$index
        dict incr chain $pin
        incr index
    }
    detailed_placement
    estimate_parasitics -placement
    set still {}
    foreach pin $open {
        set need [expr {[dict get $minimums [dict get $group_of $pin]] + $margin - [dict get $short $pin]}]
        if {[get_property [get_pins $pin] arrival_min] - [dict get $base $pin] < $need} {
            lappend still $pin
        }
    }
    puts "budget ECO: round $round, [llength $open] buffers, [llength $still] pins still short by the estimate"
    set open $still
}
dict for {pin offset} $short {
    set need [expr {[dict get $minimums [dict get $group_of $pin]] + $margin - $offset}]
    set gain [expr {[get_property [get_pins $pin] arrival_min] - [dict get $base $pin]}]
    puts [format "budget ECO: %-32s %6.2f ps, short by %5.2f, %d buffers, %5.2f ps later by the estimate" \
        $pin $offset $need [dict get $chain $pin] $gain]
}
puts "budget ECO: $index buffers ahead of [dict size $short] pins, [llength $open] pins short by the estimate"

# Port buffers
# Every input port meets buffers or inverters only, as sign-off's electrical check asks. A setup repair
# after placement may rebuild a port's cone and merge its buffer into a gate: on top-19 the repair on the
# global routes left bret_valid driving an AND2x4. Each such port gets a buffer again here, after the last
# repair, ahead of all of its loads. Clock ports drive the tree and are left to it.
set port_cell $::env(TOP_PORT_CELL)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_index 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set logic {}
    foreach pin $loads {
        set lib_cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            lappend logic [get_full_name $pin]
        }
    }
    if {[llength $logic]} {
        insert_buffer -buffer_cell $port_cell -load_pins $loads \
            -buffer_name port_buf_$port_index -net_name port_net_$port_index
        puts "port buffers: $name met [join $logic {, }]; port_buf_$port_index ahead of [llength $loads] pins"
        incr port_index
    }
}
puts "port buffers: $port_index inserted"
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_3_budget_congestion.rpt
detailed_route -output_drc $out/6_3_budget_drc.rpt -verbose 1
puts "router markers left: [mend_route]"
puts "wiring faults: [wiring_faults]"

# Fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out/6_3_budget.odb
write_def $out/6_3_budget.def
write_verilog $out/6_3_budget.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_budget.spef
read_spef $out/6_3_budget.spef
stage_reports 6_3_budget
