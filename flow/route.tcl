# Global and detailed routing
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)
source $flow_dir/libraries.tcl

read_db $results/5_cts.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Layers
# Clocks stay off M2 and M3, where the short signal wires are.
if {$level eq "fvit_lane"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Global route
global_route -verbose -congestion_report_file $results/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair on global routes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/6_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so this check is
# expected to find nothing; it stays to catch a kit that has them.
check_antennas -report_file $results/6_antenna.rpt

# Detailed route
detailed_route -output_drc $results/6_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/6_antenna_routed.rpt

write_db $results/6_route.odb
write_def $results/6_route.def
