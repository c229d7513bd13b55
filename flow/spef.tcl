# Extracted parasitics of a routed level for hand-off
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)
source $flow_dir/libraries.tcl

# This extraction runs outside the router and cannot read its database, so
# the layout is read as DEF
read_def $results/final.def

# Via resistance
# The technology LEF gives the cuts no resistance, so each gets its value in
# ohms a cut, the same as sign-off's extraction. V9 takes V8's value, since
# the platform's RC settings stop at V8.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction
# ASAP7's rules hold one model, so the slow, typical and fast files carry
# the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set views $results/views
file mkdir $views
write_spef $views/${level}_SS.spef
foreach corner {TT FF} {
  file copy -force $views/${level}_SS.spef $views/${level}_$corner.spef
}
