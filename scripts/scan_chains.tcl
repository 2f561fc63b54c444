# Traces every scan chain of a netlist and holds it to the flow's own record of the chains.
# Usage: tclsh scripts/scan_chains.tcl -netlist NETLIST -chains FIRST-LAST -reference FILE -out DIR
#            [-runs FOLDER -stages STAGES] [-block MODULE=TABLE -block_width N] [-limit 400]
# With -runs, the reference is the file of that name in the run folder whose stage netlist equals
# NETLIST. The chains table (DIR/chains.txt) and the simulation's expectations (DIR/chains.memh) are
# written even when the check fails, so that a simulation can be held to them.

array set option {-limit 400 -runs "" -stages "" -block "" -block_width 0}
array set option $argv
foreach name {-netlist -chains -reference -out} {
    if {![info exists option($name)]} {
        puts stderr "scan_chains: $name is missing"
        exit 2
    }
}
lassign [split $option(-chains) -] first_chain last_chain
file mkdir $option(-out)
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAULT: $text"
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Flow record
# The scan report escapes brackets in names, the netlist does not.
proc read_reference {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)\s+(\S+)\s*$} $line -> chain length inverted head tail]} {
            dict set chains $chain [list $length [expr {$inverted eq "yes"}] \
                [string map {\\ {}} $head] [string map {\\ {}} $tail]]
        } elseif {[regexp {^scan chain (\d+): (\d+) flops} $line -> chain length]} {
            dict set chains $chain [list $length {} {} {}]
        }
    }
    close $file
    return $chains
}

set reference $option(-reference)
if {$option(-runs) ne ""} {
    set source ""
    foreach folder [lsort [glob -nocomplain -type d [file join $option(-runs) *]]] {
        foreach stage $option(-stages) {
            set candidate [file join $folder $stage.v]
            if {$source eq "" && [file exists $candidate]
                    && [file size $candidate] == [file size $option(-netlist)]
                    && ![catch {exec cmp -s $candidate $option(-netlist)}]} {
                set source $candidate
            }
        }
    }
    if {$source eq ""} {
        fault "no run under $option(-runs) holds a stage netlist ($option(-stages)) equal to $option(-netlist)"
        set reference ""
    } else {
        puts "netlist from run [file tail [file dirname $source]], stage [file rootname [file tail $source]]"
        set reference [lmap name $reference { file join [file dirname $source] $name }]
    }
}
# A later record wins: the top's reorder records only the chains that it changed.
set recorded {}
foreach record $reference {
    if {![file exists $record]} {
        fault "the chains' record $record is missing"
    } else {
        set recorded [dict merge $recorded [read_reference $record]]
        puts "record: $record, [dict size $recorded] chains"
    }
}

# Chains of the hardened block, for its instances
set block_module ""
if {$option(-block) ne ""} {
    lassign [split $option(-block) =] block_module block_table
    set block_chains {}
    if {![file exists $block_table]} {
        fault "the chains table of $block_module, $block_table, is missing"
    } else {
        set file [open $block_table]
        while {[gets $file line] >= 0} {
            if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s} $line -> chain length inverted]} {
                dict set block_chains $chain [list $length [expr {$inverted eq "yes"}]]
            }
        }
        close $file
    }
}

# Netlist: drivers of the nets that a chain can pass
# Each element maps its output net to its kind, its name and its input net. Only buffers, inverters,
# scan flops and the block's scan outputs can carry a chain.
set driver {}
set scan_flops {}
set other_flops {}
set block_instances {}
set statement ""
set master ""
set file [open $option(-netlist)]
while {[gets $file line] >= 0} {
    if {$statement eq ""} {
        if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\(} $line -> master instance]} {
            continue
        }
        if {![regexp {^(SDFH|BUF|INV|CKINV|HB|DFF|ASYNC_DFF|DHL|DLL)} $master] && $master ne $block_module} {
            if {[string first ";" $line] < 0} {
                set statement skip
            }
            continue
        }
        set instance [net_name $instance]
        set statement $line
    } elseif {$statement eq "skip"} {
        if {[string first ";" $line] >= 0} {
            set statement ""
        }
        continue
    } else {
        append statement " " $line
    }
    if {[string first ";" $line] < 0} {
        continue
    }

    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $statement] {
        dict set pins $pin [net_name $net]
    }
    if {[string match SDFH* $master]} {
        dict set driver [dict get $pins QN] [list flop $instance [dict get $pins SI]]
        lappend scan_flops $instance
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        lappend other_flops "$instance ($master)"
    } elseif {$master eq $block_module} {
        foreach port {scan_in scan_out} {
            set bits {}
            if {[regexp "\\.$port\\(\\{(\[^\}\]*)\\}\\)" $statement -> list]} {
                set bits [lreverse [lmap net [split $list ,] {net_name $net}]]
            }
            set $port $bits
        }
        lappend block_instances $instance
        foreach in $scan_in out $scan_out bit [lsearch -all $scan_in *] {
            dict set driver $out [list block $instance $in $bit]
        }
    } elseif {[dict exists $pins A] && [dict exists $pins Y]} {
        set kind [expr {[string match *INV* $master] ? "inverter" : "buffer"}]
        dict set driver [dict get $pins Y] [list $kind $instance [dict get $pins A]]
    }
    set statement ""
}
close $file
puts "netlist: $option(-netlist), [llength $scan_flops] scan flops"
foreach flop $other_flops {
    fault "$flop is not a scan flop"
}

# Trace each chain back from its scan output
set on_chain {}
set table {}
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set net "scan_out\[$chain\]"
    set length 0
    set inverted 0
    set order {}
    set blocks {}
    set seen {}
    set ended ""
    while {1} {
        if {[dict exists $seen $net]} {
            set ended "a loop at net $net"
            break
        }
        dict set seen $net 1
        if {[regexp {^scan_in\[(\d+)\]$} $net -> port]} {
            if {$port != $chain} {
                set ended "scan_in\[$port\]"
            }
            break
        }
        if {![dict exists $driver $net]} {
            set ended "net $net, driven by no buffer, inverter or scan flop"
            break
        }
        lassign [dict get $driver $net] kind instance input bit
        switch $kind {
            flop {
                incr length
                set inverted [expr {!$inverted}]
                lappend order $instance
                dict lappend on_chain $instance $chain
            }
            inverter {
                set inverted [expr {!$inverted}]
            }
            block {
                if {![dict exists $block_chains $bit]} {
                    set ended "$instance scan_out\[$bit\], a chain the block's table does not hold"
                    break
                }
                lassign [dict get $block_chains $bit] block_length block_inverted
                incr length $block_length
                set inverted [expr {$inverted ^ $block_inverted}]
                lappend blocks "$instance/$bit"
                lappend order "$instance/scan_out\[$bit\]"
            }
        }
        set net $input
    }
    set order [lreverse $order]
    if {$ended ne ""} {
        fault "chain $chain from scan_out\[$chain\] runs back to $ended after $length flops"
    }
    if {$length > $option(-limit)} {
        fault "chain $chain holds $length flops, over the limit of $option(-limit)"
    }
    # Block b (its instance's name ends in _b) owns the ports from b times the block's chain count on.
    if {$option(-block_width) > 0} {
        set expected {}
        set index [expr {$chain / $option(-block_width)}]
        foreach instance $block_instances {
            if {[string match *_$index $instance]} {
                set expected [list $instance/[expr {$chain % $option(-block_width)}]]
            }
        }
        if {$blocks ne $expected} {
            fault "chain $chain passes the block chains {$blocks}, not {$expected}"
        }
    }

    # Against the flow's record
    if {[dict exists $recorded $chain]} {
        lassign [dict get $recorded $chain] record_length record_inverted record_head record_tail
        if {$record_length != $length} {
            fault "chain $chain holds $length flops, the record $record_length"
        }
        if {$record_inverted ne "" && $record_inverted != $inverted} {
            fault "chain $chain inverts: $inverted, the record: $record_inverted"
        }
        if {$record_head ne "" && $record_head ne [lindex $order 0]} {
            fault "chain $chain starts at [lindex $order 0], the record at $record_head"
        }
        if {$record_tail ne "" && $record_tail ne [lindex $order end]} {
            fault "chain $chain ends at [lindex $order end], the record at $record_tail"
        }
    } elseif {$reference ne "" && [llength $blocks] == 0} {
        fault "chain $chain is not in the record"
    }
    lappend table [list $chain $length [expr {$inverted ? "yes" : "no"}] [lindex $order 0] [lindex $order end]]
}

# Every scan flop on exactly one chain
set unchained 0
foreach flop $scan_flops {
    if {![dict exists $on_chain $flop]} {
        incr unchained
        if {$unchained <= 10} {
            fault "$flop is on no chain"
        }
    } elseif {[llength [dict get $on_chain $flop]] > 1} {
        fault "$flop is on chains [dict get $on_chain $flop]"
    }
}
if {$unchained > 10} {
    fault "[expr {$unchained - 10}] more scan flops are on no chain"
}

# Chains table and the simulation's expectations
set text [open [file join $option(-out) chains.txt] w]
set memh [open [file join $option(-out) chains.memh] w]
puts $text [format "%-6s %-6s %-9s %-50s %s" chain flops inverted "first element (from scan_in)" "last element (to scan_out)"]
foreach row $table {
    lassign $row chain length inverted head tail
    puts $text [format "%-6d %-6d %-9s %-50s %s" $chain $length $inverted $head $tail]
    puts $memh [format "@%x %08x" $chain [expr {($inverted eq "yes") << 16 | $length}]]
}
close $text
close $memh

set lengths [lmap row $table {lindex $row 1}]
puts [format "chains %d-%d: %d chains, %d to %d flops, %d inverted, %d scan flops on a chain" \
    $first_chain $last_chain [llength $table] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [llength [lsearch -all -index 2 $table yes]] [dict size $on_chain]]
if {$faults} {
    puts "SCAN TRACE FAIL: $faults faults"
    exit 1
}
puts "SCAN TRACE PASS"
