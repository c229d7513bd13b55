# Hold at the top's outputs against the lanes' clock
# Flat timing counts the port budgets from the mean clock arrival over every
# register, and the lanes hold nearly all of them. A top flop and a lane flop
# share only the root buffer, so the derates on the rest of both clock paths
# stay in the hold check, about 40 ps at FF, which the top alone never sees.
# Here the minimum output delays are timed from the latest lane clock pin
# plus the lane's own tree to its latest register at FF, derated late, and
# the ports that miss get delay buffers. The caller reads the constraints
# again afterwards.
source $flow_dir/clock_delays.tcl

set latest_lane_pin ""
set latest 0.0
foreach pin [get_pins u_lane*/clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_lane_pin $pin
  }
}
set lane_tree [expr {1.05 * [lane_tree_delay $::env(LANE_VIEWS)/fvit_lane_FF.lib]}]
puts [format "port hold: outputs timed from %s plus %.1f ps" [get_full_name $latest_lane_pin] $lane_tree]

# A minimum output delay counts against the data, so the lane's tree goes in
# with a minus sign. It is taken at FF, where these paths are shortest. At SS
# the check then asks for less than flat timing does, and flat timing covers it.
set port_outputs [get_ports {ev_ready win_ready res_valid res_data[*] scan_out[*]}]
foreach mode {func shift} {
  set_mode $mode
  set_output_delay -clock clk -reference_pin $latest_lane_pin -min [expr {-$lane_tree}] $port_outputs
}
set_mode func

# Delay buffers by count
# repair_timing put five to nine buffers in front of each of these ports,
# where one to three serve. A BUFx2 between the output buffer and the port
# adds 10 to 17 ps at FF, so each port gets one for every 10 ps that it
# lacks, 2 ps past zero.
set step_delay 10.0
set added 0
foreach port $port_outputs {
  set slack [get_property $port slack_min]
  if {$slack >= 2.0} {
    continue
  }
  set count [expr {int(ceil((2.0 - $slack) / $step_delay))}]
  puts [format "port hold: %s at %.1f ps, %d buffers" [get_full_name $port] $slack $count]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name hold_port -net_name hold_port_net
    incr added
  }
}
puts "port hold: $added buffers added"
