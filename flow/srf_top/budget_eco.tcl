# srf_top budget ECO: one buffer ahead of each slice input pin that flat timing finds too early
# The slice's minimum input delays count from the mean clock arrival at the slice's own registers, a
# frame that only flat timing has: the slice's view holds what the slice needs after its own padding, and
# the top's repairs pad to that. Flat timing of the last hold repair lists every slice input pin's earliest
# arrival at FF in each mode. Each pin under its group's minimum plus TOP_BUDGET_MARGIN (ps) gets one
# buffer right ahead of it, on its own branch of the net, and the changed nets are routed again.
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
foreach table $::env(TOP_BUDGET_TABLES) {
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] mode corner slice group offset pin
        if {$offset < [dict get $minimums $group] + $margin} {
            if {![dict exists $short $pin] || $offset < [dict get $short $pin]} {
                dict set short $pin $offset
            }
        }
    }
    close $file
}
puts "budget ECO: [dict size $short] slice input pins under their minimum plus $margin ps"

remove_fillers
global_route -start_incremental
set index 0
dict for {pin offset} $short {
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name budget_buf_$index -net_name budget_net_$index]
    puts [format "budget ECO: %-32s %6.2f ps, %s" $pin $offset [get_full_name $inst]]
    incr index
}
detailed_placement
global_route -end_incremental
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
