# Clock arrival at the registers of the top's port paths against the mean arrival that the port budgets
# count from, at SS, TT and FF, on a routed layout and its extracted wires.
# Usage: LAYOUT=DEF SPEF=SPEF SLICE_LEF=LEF SLICE_VIEWS=DIR KIT_LIB_DIR=DIR PLATFORM_DIR=DIR
#        openroad -exit scripts/port_offsets.tcl
# Prints, for each corner, the mean and the registers furthest from it on either side. It is a report for
# the run records: the bound on these offsets is sign-off's to judge.

set platform $::env(PLATFORM_DIR)
set corners {SS TT FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

define_corners {*}$corners
foreach corner $corners {
    foreach lib [lsort [glob $::env(KIT_LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SLICE_VIEWS)/srf_slice_$corner.lib
}
read_def $::env(LAYOUT)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/srf_top_func.sdc

# Registers on port paths: the first from each input and the last before each output
proc port_registers {ports} {
    set found {}
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        dict set found [get_full_name $cell] 1
    }
    dict keys $found
}
proc source_registers {ports} {
    set found {}
    foreach pin [get_fanin -to $ports -startpoints_only -flat] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        dict set found [get_full_name $cell] 1
    }
    dict keys $found
}

set clocked [get_ports {clk}]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clocked]
set west [port_registers [get_ports -filter "direction == input" {m2s_* bret_*}]]
set others [concat [port_registers $inputs] [source_registers [all_outputs]]]
set registers [lsort -unique [concat $west $others]]
# Latencies as the port budgets take them: midway between early and late at each register's clock pin
lassign [::clock_arrival::measure core_clk] name latencies means
set latency {}
dict for {pin times} $latencies { dict set latency [get_full_name $pin] $times }
foreach corner $corners {
    set mean [expr {[dict get $means $corner] * 1e12}]
    set worst {}
    foreach name $registers {
        if {![dict exists $latency $name/CLK $corner]} continue
        set offset [expr {[dict get $latency $name/CLK $corner] * 1e12 - $mean}]
        set group [expr {$name in $west ? "west" : "other"}]
        foreach side {early late} {
            set value [expr {$side eq "early" ? -$offset : $offset}]
            if {![dict exists $worst $group,$side] || $value > [lindex [dict get $worst $group,$side] 0]} {
                dict set worst $group,$side [list $value $name]
            }
        }
    }
    puts [format "%s mean %.1f ps" $corner $mean]
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] value name
        lassign [split $key ,] group side
        puts [format "  %-5s registers, furthest %-5s %6.1f ps  %s" $group $side $value $name]
    }
}
