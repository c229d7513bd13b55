# Setup and hold of a routed level, held to signoff/pending (LEVEL, DB_FILE, SDC_FILE, SHIFT_SDC_FILE)

set level $::env(LEVEL)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join [file dirname [info script]] pending.tcl]
source $flow_dir/libraries.tcl

# Routed database, propagated clocks and extracted wires
read_db $::env(DB_FILE)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_parasitic_annotation

# Worst slack of every scene
# The functional mode is timed at SS and FF, the shift mode at FF, as the
# flow repairs them. Each scene gives one setup and one hold item.
foreach scene [sta::scenes] {
  set name [$scene name]
  set mode [sta::scene_mode_name $scene]
  set corner [expr {$name eq "shift_FF" ? "FF" : $name}]
  foreach {check path_delay} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]]
    report_checks -path_delay $path_delay -scenes $name -group_path_count 5 -format end
    check_result routed_$check/$level/$mode/$corner [expr {$slack >= 0}] [format "worst slack %.1f ps" $slack]
  }
}
check_finish routed_slack/$level
