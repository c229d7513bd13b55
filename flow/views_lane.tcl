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
