# Writes a copy of a slice DEF with its first staging-buffer macro turned by 90 degrees.
# Usage: tclsh rotate_macro.tcl IN.def OUT.def
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
set turned [regsub {(fakeram7_128x64\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\))\s+\S+} $text {\1 E} text]
if {!$turned} {
    error "no macro in $source"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
