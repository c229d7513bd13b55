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

# Worst paths for the hand-off
# The three worst of each check by slack, whatever their path group, with the
# inputs that gave them. They are searched ahead of the reports through the
# links, because a search after those returned one of their paths first, with
# a wrong slack, so the first path is also held to the worst slack.
set stream [open $output/worst_paths.rpt w]
puts $stream "Flat timing, mode $mode, corner $corner"
puts $stream "Netlists: $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $stream "Parasitics: $::env(TOP_SPEF) $::env(LANE_SPEF)\n"
close $stream
set stream [open $output/worst_paths.csv w]
puts $stream "check,rank,startpoint,endpoint,launch_clock,capture_clock,slack"
foreach {check side worst} [list setup max $setup hold min $hold] {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2]
  if {[llength $ends] == 0} {
    error "flat timing: no $check path"
  }
  set first [get_property [lindex $ends 0] slack]
  if {abs($first - $worst) > 0.05} {
    error [format "flat timing: the worst %s path has %.1f ps of slack, the design %.1f ps" $check $first $worst]
  }
  set rank 0
  foreach end $ends {
    set clocks [lmap property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      expr {$clock eq "" ? "none" : [get_name $clock]}
    }]
    puts $stream [join [list $check [incr rank] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] {*}$clocks [format %.1f [get_property $end slack]]] ","]
  }
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew cap fanout} >> $output/worst_paths.rpt
}
close $stream

# Top-to-lane links, which only flat timing sees whole
set links [get_pins {u_lane*/ld_* u_lane*/rs_*}]
report_checks -path_delay max -through $links -group_path_count 10 -format end > $output/links.rpt
report_checks -path_delay min -through $links -group_path_count 10 -format end >> $output/links.rpt
report_checks -path_delay max -through $links -fields {slew cap fanout} >> $output/links.rpt

check_result flat_setup/$mode/$corner [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup $tns]
check_result flat_hold/$mode/$corner [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
check_finish flat_timing/$mode/$corner
