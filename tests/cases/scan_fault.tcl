# Writes a copy of a netlist with a broken scan chain: two flops' scan inputs swapped, or one cut.
# Usage: tclsh tests/cases/scan_fault.tcl IN.v OUT.v swap FLOP FLOP
#        tclsh tests/cases/scan_fault.tcl IN.v OUT.v cut FLOP

lassign $argv in out fault first second
set file [open $in]
set text [read $file]
close $file

# The flop's SI connection, found behind its escaped instance name
proc si_range {text flop} {
    set start [string first "\\$flop " $text]
    if {$start < 0} {
        set start [string first " $flop (" $text]
    }
    if {$start < 0} {
        puts stderr "scan_fault: no instance $flop"
        exit 1
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SI\(([^()]*)\)} $text -> net] || [lindex $net 0] > $end} {
        puts stderr "scan_fault: $flop has no SI pin"
        exit 1
    }
    return $net
}

set first_range [si_range $text $first]
if {$fault eq "swap"} {
    set second_range [si_range $text $second]
    set first_net [string range $text {*}$first_range]
    set second_net [string range $text {*}$second_range]
    # Replace the later one first, so that the earlier range stays valid.
    set edits [list $first_range $second_net $second_range $first_net]
    if {[lindex $first_range 0] < [lindex $second_range 0]} {
        set edits [list $second_range $first_net $first_range $second_net]
    }
    foreach {range net} $edits {
        set text [string replace $text {*}$range $net]
    }
    puts "swapped the scan inputs of $first ($first_net) and $second ($second_net)"
} elseif {$fault eq "cut"} {
    puts "cut the chain at $first ([string range $text {*}$first_range])"
    set text [string replace $text {*}$first_range "1'b0"]
} else {
    puts stderr "scan_fault: no fault '$fault'"
    exit 1
}

set file [open $out w]
puts -nonewline $file $text
close $file
