# Synthesis of one level, driven by the make include beside this file

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# Libraries
# The first library gives the units (ps, fF), so the macros' views, in ns and pF, come last.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Registers
# Registers keep their names and polarity, so that the layout's scan and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
    lappend read_options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]
link_design $top

# Clock gates
# Gates that the RTL instantiates stay as written, an always-enabled one too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
set inferred_gate [setting SYNTH_CLOCK_GATE]
if {$inferred_gate ne ""} {
    set_clock_gating -cells $inferred_gate
}

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages
if {$inferred_gate ne ""} {
    write_hints $reports/hints
}

report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
write_register_record $reports/registers.txt
write_netlist $netlist
