# Top power grid
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_db $results/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 and M7 both run vertically, so M6 straps join them; they stand 10.8 um
# apart to leave most M6 tracks to the buses in the spines, and the top has no
# M4 straps at all. M8 and M9 cover the whole die at a 6 um pitch, so each net
# has a quarter of both layers, which keeps the mesh between bumps 50 um apart
# within the top's share of the drop. The supply pins are the M9 straps. Cut
# pitches keep the via arrays above M5 at the spacing that the rule deck wants.
# Straps of 1.6 um on M8 and M9 need 1.0 um between VDD and VSS over long
# runs, so they stand 1.2 apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# Their supply pins are M6 straps; the top lands M7 on them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {fvit_lane} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
