# Reads the hit latency from the gate-level runs of the testbench that sign-off left for each level.
# Usage: tclsh scripts/check_latency.tcl [-signoff build/signoff] [-build build] [-levels LEVELS] [-limit 11]
# Each level needs at least one run of the hits test and one of the workload, each newer than the level's
# final netlist and ended with BENCH PASS.

array set option {-signoff build/signoff -build build -levels {srf_slice srf_top} -limit 11}
array set option $argv

set failures 0

proc result {name figure limit pass} {
    if {!$pass} {
        incr ::failures
    }
    puts [format "%-32s %-58s %-6s %s" $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

# The figure that one log gives, or the reason it gives none
proc log_figure {path pattern netlist} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[file exists $netlist] && [file mtime $path] < [file mtime $netlist]} {
        return [list "" "older than [file tail $netlist]"]
    }
    if {![regexp -line {^BENCH PASS$} $text]} {
        return [list "" "no BENCH PASS"]
    }
    if {![regexp -line $pattern $text -> figure]} {
        return [list "" "no hit latency"]
    }
    return [list $figure ""]
}

puts [format "%-32s %-58s %-6s %s" check figure limit result]
foreach level $option(-levels) {
    set folder [file join $option(-signoff) $level gatesim final]
    set netlist [file join $option(-build) $level final $level.v]
    if {![file exists $netlist]} {
        result "hit latency $level" "no final netlist $netlist" "" 0
    }
    foreach {test pattern} {
        hits {^NOTE worst hit latency (\d+) cycles}
        workload {^FIGURE hit_latency_cycles ([\d.]+)$}
    } {
        set name "hit latency $level $test"
        set logs [lsort [glob -nocomplain -directory $folder "run.test=$test.*.log"]]
        if {[llength $logs] == 0} {
            result $name "no run.test=$test logs in $folder" "" 0
            continue
        }
        set worst ""
        set faults {}
        foreach log $logs {
            lassign [log_figure $log $pattern $netlist] figure fault
            if {$fault ne ""} {
                lappend faults "[file tail $log]: $fault"
            } elseif {$worst eq "" || $figure > $worst} {
                set worst $figure
            }
        }
        if {$worst eq ""} {
            set figure "no figure in [llength $logs] [expr {[llength $logs] == 1 ? "log" : "logs"}]"
        } else {
            set figure "worst $worst cycles in [llength $logs] [expr {[llength $logs] == 1 ? "log" : "logs"}]"
        }
        if {[llength $faults]} {
            append figure ", [lindex $faults 0]"
        }
        result $name $figure $option(-limit) \
            [expr {[llength $faults] == 0 && $worst ne "" && $worst <= $option(-limit)}]
    }
}

if {$failures} {
    puts "LATENCY FAIL: $failures"
    exit 1
}
puts "LATENCY PASS"
