# srf_top power grid: rails and M5/M6 straps under the top's cells, M7 to M9 over the whole die,
# joined to the slices' M6 stripes and fed from a bump array on M9
source $::env(TOP_FLOW)/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 straps at a pitch of 96 tracks take an eighth of the spine's M6 tracks, as the spine's wire
# budget allows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.144 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the cut spacing rules between M6 and M7 and between M8 and M9, so
# their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, joined from the top's M7 straps to their M6 stripes
define_pdn_grid -name slices -voltage_domains CORE -macro -cells srf_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bumps
# A checkerboard of 16 um pads at a 34 um pitch, VDD where the row and column indices add up to an even
# number. Each pad feeds the M9 straps of its net that run under it, and every such strap is a source
# point for the drop analysis.
set bump_pitch 34.0
set pad 16.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set columns [expr {int([$die dx] / ($bump_pitch * $dbu))}]
set rows [expr {int([$die dy] / ($bump_pitch * $dbu))}]
set x_first [expr {([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first [expr {([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2.0}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}

set sources [open $::env(TOP_OUT)/power_sources.toml w]
set bumps [open $::env(TOP_OUT)/bumps.csv w]
puts $bumps "net,x_um,y_um"
foreach net {VDD VSS} { set points($net) {} }
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x_first + $column * $bump_pitch}]
        set y [expr {$y_first + $row * $bump_pitch}]
        puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
        foreach strap [dict get $straps $net] {
            lassign $strap left right
            set centre [expr {($left + $right) / 2.0}]
            if {abs($centre - $x) <= $pad / 2.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
            }
        }
    }
}
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[\n    [join $points($net) ",\n    "],\n\]"
}
close $sources
close $bumps
puts "bumps: $columns x $rows at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points"

write_db $::env(TOP_OUT)/2_3_pdn.odb
write_def $::env(TOP_OUT)/2_3_pdn.def
