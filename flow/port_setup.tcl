# Setup at the top's outputs against the lanes' clock
# Flat timing counts the output budgets from a lane register near the mean
# clock arrival. The top alone counts them from one of its own registers,
# which is clocked about 30 ps later and shares most of its clock path with
# the launching flop, so it also gets that path's reconvergence credit. One
# top read win_ready at +61 ps alone and -8.3 ps flat, from the main reset
# synchronizer. Here the maximum output delays are timed from the earliest
# lane clock pin plus the lane's mean early insertion at SS, which shares
# only the trunk with the top's flops as the flat reference does, and setup
# repair aims at its margin. The caller reads the constraints again
# afterwards.
set earliest_lane_pin ""
set earliest 1e9
foreach pin [get_pins u_lane*/clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_lane_pin $pin
  }
}

# The insertion is taken linearly between the two nearest transitions
set table [dict get $lane_insertion insertion]
set rows [lsort -real [dict keys $table]]
set transition [get_property $earliest_lane_pin slew_max_rise]
set index 1
while {$index < [llength $rows] - 1 && [lindex $rows $index] < $transition} {
  incr index
}
set below [lindex $rows $index-1]
set above [lindex $rows $index]
set low [lindex [dict get $table $below] 0]
set high [lindex [dict get $table $above] 0]
set lane_mean [expr {$low + ($high - $low) * ($transition - $below) / ($above - $below)}]
puts [format "port setup: outputs timed from %s plus %.1f ps" [get_full_name $earliest_lane_pin] $lane_mean]

set_mode func
foreach {ports delay} {ev_ready 300 win_ready 420 {res_valid res_data[*]} 340} {
  set_output_delay -clock clk -reference_pin $earliest_lane_pin -max [expr {$delay - $lane_mean}] [get_ports $ports]
}
set worst_output 1e9
foreach port [get_ports {ev_ready win_ready res_valid res_data[*]}] {
  set worst_output [expr {min($worst_output, [get_property $port slack_max])}]
}
puts [format "port setup: worst output %.1f ps before" $worst_output]
repair_timing -setup -setup_margin $setup_margin
set worst_output 1e9
foreach port [get_ports {ev_ready win_ready res_valid res_data[*]}] {
  set worst_output [expr {min($worst_output, [get_property $port slack_max])}]
}
puts [format "port setup: worst output %.1f ps after" $worst_output]
