# srf_slice power grid
source $::env(REPO)/flow/srf_slice/setup.tcl
source $repo/flow/lib/checks.tcl
file mkdir $stage_dir/reports

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Rails on M1 and M2, and M5 and M6 straps every 5.4 um, as the kit's block grid has them. The M6 straps
# are the slice's supply pins, which the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros take their supply on M4 stripes. M5 straps at twice the cell grid's density cross every
# stripe, so each macro's 3 mW reaches M6 over many short paths. The grid's halo stays under half the
# seam between the stacked pairs, because grids whose halos overlap give up their straps there.
set grid_halo 0.5
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen -failed_via_report $stage_dir/reports/pdn_failed_vias.rpt
check_supplies {VDD VSS} 1

save_stage $stage_dir 2_pdn
