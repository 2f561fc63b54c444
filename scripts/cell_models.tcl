# Writes the simulation models of every ASAP7 cell in all three Vts, from the kit's RVT models.
# Usage: tclsh scripts/cell_models.tcl KIT_VERILOG_FOLDER OUT.v
# The kit models only the RVT cells, and the LVT and SLVT cells have the same function, so each
# module is written again under the other suffixes. The physical cells get empty modules.

lassign $argv folder out
set sources [lsort [glob -directory $folder asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] == 0} {
    puts stderr "cell_models: no RVT models in $folder"
    exit 1
}

# Each file repeats the primitives that its cells use.
set primitives {}
set modules ""
foreach path $sources {
    set file [open $path]
    set text [read $file]
    close $file
    foreach block [regexp -all -inline {primitive\s.*?endprimitive} $text] {
        regexp {primitive\s+(\w+)} $block -> name
        if {![dict exists $primitives $name]} {
            dict set primitives $name $block
        }
    }
    foreach block [regexp -all -inline {module\s+\w+_ASAP7_75t_R\s.*?endmodule} $text] {
        append modules "`celldefine\n" $block "\n`endcelldefine\n\n"
    }
}

set file [open $out w]
puts $file "`timescale 1ns/1ps\n"
puts $file [join [dict values $primitives] "\n\n"]
foreach vt {R L SL} {
    puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $modules]
    foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        if {![regexp "module\\s+${cell}_ASAP7_75t_R\\M" $modules]} {
            puts $file "module ${cell}_ASAP7_75t_$vt;\nendmodule\n"
        }
    }
}
close $file
