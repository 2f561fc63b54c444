# Procedures shared by the layout stages of every level

# Constraints, read so that any warning stops the stage: a name that matches nothing or an exception
# that does nothing is a fault of the constraints, never of the layout.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints $file: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $log]
    if {[llength $warnings]} {
        foreach warning $warnings {
            puts "constraints: $warning"
        }
        utl::error FLW 2 "constraints $file: [llength $warnings] warnings"
    }
}

# Withdrawn macro shapes, in a netlist before it is read and in the database after
proc check_withdrawn_netlist {netlist withdrawn} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach shape $withdrawn {
        set found [regexp -all -line "^\\s*\\\\?$shape\\s+\\S+\\s*\\(" $text]
        if {$found} {
            utl::error FLW 3 "$netlist instantiates the withdrawn macro $shape $found times"
        }
    }
}

proc check_withdrawn_design {withdrawn} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $withdrawn} {
            utl::error FLW 4 "[$inst getName] is the withdrawn macro $master"
        }
    }
}

# Stage results: the database for the next stage, DEF and Verilog for other tools
proc save_stage {directory name} {
    write_db $directory/$name.odb
    write_def $directory/$name.def
    write_verilog $directory/$name.v
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Core, cell and macro areas as the floorplan check counts them: cells, taps and macros over the core
proc report_floorplan_figures {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set taps 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set channel [open $file w]
    puts $channel [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
    puts $channel [format "cells %d, taps %d, cell and tap area %.1f um2, macro area %.1f um2" \
        $cells $taps $cell_area $macro_area]
    puts $channel [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
    puts [read [set channel [open $file]]][close $channel]
}
