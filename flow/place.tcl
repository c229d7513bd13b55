# Placement
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_db $results/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Signals stop at M6 in a lane and at M7 at the top
if {$::env(DESIGN) eq "fvit_lane"} {
  set_routing_layers -signal M2-M6 -clock M2-M6
} else {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# First global placement and scan chains
global_placement -skip_io -density 0.6
source $flow_dir/scan_stitch.tcl

# Timing-driven placement
buffer_ports
global_placement -timing_driven -routability_driven -density 0.6

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 > $results/4_place_timing.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
