# Settings shared by every level and mode (ps, fF)

# Clock tree state
# Port budgets count from the registers' mean clock arrival. Until the tree is built, clocks are ideal with no
# latency, which keeps synthesis from counting its own estimate of the tree against every port. The router sets
# clock_tree_built before it reads the constraints again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Design rules
set_max_transition 160 [current_design]
set_max_fanout 32 [current_design]

# Port drivers and loads
# Timing views of a partition are written with writing_views set, because the clock port's driving cell would
# otherwise be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
