# Flat setup and hold of the top and its lanes, one mode and corner a session

source [file join [file dirname [info script]] pending.tcl]
source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set output $::env(OUTPUT_DIR)
file mkdir $output

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 20 -format end > $output/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $output/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $output/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $output/hold.rpt
report_check_types -violators > $output/violators.rpt

# Top-to-lane links, which only flat timing sees whole
set links [get_pins {u_lane*/ld_* u_lane*/rs_*}]
report_checks -path_delay max -through $links -group_path_count 10 -format end > $output/links.rpt
report_checks -path_delay min -through $links -group_path_count 10 -format end >> $output/links.rpt
report_checks -path_delay max -through $links -fields {slew cap fanout} >> $output/links.rpt

check_result flat_setup/$mode/$corner [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup $tns]
check_result flat_hold/$mode/$corner [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
check_finish flat_timing/$mode/$corner
