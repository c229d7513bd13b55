# Trunk balance on extracted wires
# The chains are balanced on estimated wires, but the routed ones differ: a
# chain that folds back on itself came out up to 120 ps early. Every lane
# pin earlier than the latest gets delay buffers in front of it, and the
# top's branch follows the lanes. A BUFx4f in front of a lane pin adds 25
# to 33 ps at SS on extracted wires, so the counts round down: a lane then
# ends a little early rather than past the latest pin, which would take it
# over the 650 ps cap.
source $flow_dir/clock_delays.tcl
set step_delay 26.0

set lane_pins [get_pins u_lane*/clk]
set latest 0.0
foreach pin $lane_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set added 0
foreach pin $lane_pins {
  set arrival [get_property $pin arrival_max_rise]
  set count [expr {int(($latest - $arrival) / $step_delay)}]
  set lane [get_name [get_cells -of_objects $pin]]
  puts [format "trunk balance: %s at %.1f ps, %d buffers" $lane $arrival $count]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
      -buffer_name clk_balance_$lane -net_name clk_balance_$lane]
    set_dont_touch $buffer
    incr added
  }
}

# The top's registers follow the lanes' new mean, and the divided clock
# comes up to 430 ps, under its 450 ps cap, which narrows its skew to the
# registers on clk that it exchanges data with.
proc pad_before {pin sinks target name} {
  set arrival [mean_arrival $sinks]
  set count [expr {int(($target - $arrival) / $::step_delay + 0.5)}]
  puts [format "trunk balance: %s at %.1f ps, target %.1f ps, %d buffers" $name $arrival $target $count]
  # The tap buffer is held by dont_touch, which also bars a buffer in front
  # of its input, so it is released for the edit.
  set cell [get_cells -of_objects $pin]
  unset_dont_touch $cell
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
      -buffer_name clk_balance_$name -net_name clk_balance_$name]
    set_dont_touch $buffer
  }
  if {[string match clk_* [get_name $cell]]} {
    set_dont_touch $cell
  }
  return $count
}

set lane_arrival [expr {$latest + 1.05 * [lane_tree_delay $::env(LANE_VIEWS)/fvit_lane_SS.lib]}]
incr added [pad_before [get_pins clk_top_tap/A] [top_registers clk] $lane_arrival top]
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*]
set divider_clock [get_pins -of_objects $divider_gate -filter "lib_pin_name == CLK"]
incr added [pad_before $divider_clock [top_registers clk_axi] 430.0 divider]
puts "trunk balance: $added buffers added"
