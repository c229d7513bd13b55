# Constraints of one mode as the timer reads them after the clock tree
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)
set mode $::env(MODE)
source $flow_dir/libraries.tcl

read_db $results/final.odb

# The port budgets pick their reference register from the mean clock
# arrival, so the extracted wires are read before the constraints.
read_spef $results/views/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $results/views/$level.$mode.sdc
