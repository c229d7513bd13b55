# Lane abstract and timing view, one corner a session
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
source $flow_dir/libraries.tcl

read_db $results/final.odb

# The SDC leaves out the clock port's driving cell while views are written,
# because it would be counted into every arc and hide hold misses at the top.
# The tree is built, so the arcs carry the lane's own insertion delay.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set views $results/views
file mkdir $views
write_timing_model -library_name fvit_lane_$corner $views/fvit_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fvit_lane.lef
}

# Mean register insertion
# The top's ECO rebuilds the flat clock reference of both levels from the
# registers' mean arrival, at the transition that each lane's clk pin sees
# there. The root buffer's delay follows that transition, so the mean is
# written for several. The transitions are set only now, because they would
# change the views.
source $flow_dir/clock_delays.tcl
set registers [reference_registers]
set insertion {}
foreach transition {10 20 40 80} {
  set_input_transition $transition [get_ports clk]
  set early 0.0
  set late 0.0
  foreach pin $registers {
    lassign [clock_arrival $pin] pin_early pin_late
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
  }
  lappend insertion $transition [format "%.2f %.2f" [expr {$early / [llength $registers]}] [expr {$late / [llength $registers]}]]
}
set stream [open $views/fvit_lane_insertion_$corner.txt w]
puts $stream "registers [llength $registers]"
puts $stream "insertion {\n  [join [lmap {transition arrivals} $insertion {list $transition $arrivals}] "\n  "]\n}"
close $stream
