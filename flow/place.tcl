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

# Load word stages
# Each lane link ends the dispatch and broadcast logic in a stage flop that
# must stay with that logic, so that only the plain wire from the stage to
# the launch flop crosses the L. Left free, the placer pulls the stages of
# the far lanes out toward them, and the logic into them missed setup by
# 66 to 90 ps. A small fence at the centre of the dispatch and broadcast
# logic holds them; the placer keeps every other cell out of it.
if {$::env(DESIGN) eq "fvit_top"} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set logic 0
  set stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(dispatch|chunk_bcast)\.} $name]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr logic
    } elseif {[regexp {^g_link\\?\[\d+\\?\]\.u_link\.staged_} $name]} {
      lappend stages $inst
    }
  }
  set centre_x [expr {[ord::dbu_to_microns [expr {$sum_x / $logic}]]}]
  set centre_y [expr {[ord::dbu_to_microns [expr {$sum_y / $logic}]]}]
  set fence_x0 [expr {round(($centre_x - 24.0) / 0.054) * 0.054}]
  set fence_y0 [expr {round(($centre_y - 4.05) / 0.27) * 0.27}]
  set region [odb::dbRegion_create $block load_stages]
  odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
    [ord::microns_to_dbu [expr {$fence_x0 + 48.006}]] [ord::microns_to_dbu [expr {$fence_y0 + 8.1}]]
  set group [odb::dbGroup_create $region load_stages]
  foreach inst $stages {
    $group addInst $inst
  }
  puts [format "place: %d load word stage flops fenced at %.1f, %.1f" [llength $stages] $fence_x0 $fence_y0]
}

# Timing-driven placement
buffer_ports
global_placement -timing_driven -routability_driven -density 0.6

# Spare reach, with 3 um left for the moves of later stages
set spare_reach_um 17.0
source $flow_dir/spare_reach.tcl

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
