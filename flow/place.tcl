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

# Spare reach
# A register that the placer left farther than 17 um from every spare group
# is moved along the line towards the nearest group until it is 17 um
# away, so that a metal-only fix can reach it with a spare gate.
# Legalization then moves it by a site or two at most.
set block [ord::get_db_block]
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $spare_boxes] == 0} {
  error "place: no spare groups"
}
set spare_centres [lmap {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]

set limit [ord::microns_to_dbu 17.0]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance 1e12
  foreach centre $spare_centres {
    lassign $centre centre_x centre_y
    set d [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $centre
    }
  }
  if {$distance > $limit} {
    lassign $nearest centre_x centre_y
    set share [expr {$limit / $distance}]
    $inst setLocation [expr {round($centre_x + ($x - $centre_x) * $share - [$box dx] / 2.0)}] \
      [expr {round($centre_y + ($y - $centre_y) * $share - [$box dy] / 2.0)}]
    incr moved
  }
}
puts "place: $moved registers moved within reach of a spare group"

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
