# Starting utilization of the lane: synthesized cells and macros over the core at the floorplan

source [file join [file dirname [info script]] pending.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

# Synthesized cells and macros
# The floorplan's own cells (taps, and the scan flops swapped in) are not counted.
read_verilog $::env(NETLIST)
link_design fvit_lane
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# Core at the floorplan
read_def $::env(DEF_FILE)
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]

check_result lane_utilization [expr {abs($utilization - 62.0) <= 1.0}] \
  [format "%.1f%%, %.0f of %.0f um2 (62, within a point)" $utilization $used $core_area]
check_finish lane_utilization
