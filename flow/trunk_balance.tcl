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

# The trunk's nets are held by dont_touch, which bars insert_buffer, so each
# is released for the edit and held again with the nets that it adds.
proc hold_free_net {pin} {
  set ::held_net [get_nets -of_objects $pin]
  unset_dont_touch $::held_net
}
proc hold_nets {pin} {
  set_dont_touch $::held_net
  set_dont_touch [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  while {[string match clk_balance_* [get_name $driver]]} {
    set input_net [get_nets -of_objects [get_pins [get_name $driver]/A]]
    set_dont_touch $input_net
    set driver [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
  }
}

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
  hold_free_net $pin
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
      -buffer_name clk_balance_$lane -net_name clk_balance_$lane]
    set_dont_touch $buffer
    incr added
  }
  hold_nets $pin
}

# A branch that comes out late loses delay buffers of its own, each about
# 20 ps at SS with its short wire. The buffer's two nets become one.
set removed_delay 20.0
proc remove_delays {name arrival target count} {
  set block [ord::get_db_block]
  set delays [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clk_${name}_delay* [$inst getName]]} continue
    $inst getName
  }]]
  set count [expr {min($count, [llength $delays])}]
  puts [format "trunk balance: %s at %.1f ps, target %.1f ps, %d delay buffers removed" $name $arrival $target $count]
  if {$count == 0} {
    return 0
  }
  foreach buffer_name [lrange $delays end-[expr {$count - 1}] end] {
    set inst [$block findInst $buffer_name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      set sink [$iterm getInst]
      if {$sink ne $inst} {
        set held [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $sink setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $input_net setDoNotTouch 1
  }
  return [expr {-$count}]
}

# The top's registers follow the lanes' new mean, and the divided clock
# comes up to 430 ps, under its 450 ps cap, which narrows its skew to the
# registers on clk that it exchanges data with.
proc pad_before {pin sinks target name} {
  set arrival [mean_arrival $sinks]
  set count [expr {int(($target - $arrival) / $::step_delay + 0.5)}]
  if {$count < 0} {
    return [remove_delays $name $arrival $target [expr {int(($arrival - $target) / $::removed_delay)}]]
  }
  puts [format "trunk balance: %s at %.1f ps, target %.1f ps, %d buffers" $name $arrival $target $count]
  # The tap buffer is held by dont_touch, which also bars a buffer in front
  # of its input, so it is released for the edit.
  set cell [get_cells -of_objects $pin]
  unset_dont_touch $cell
  hold_free_net $pin
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin \
      -buffer_name clk_balance_$name -net_name clk_balance_$name]
    set_dont_touch $buffer
  }
  hold_nets $pin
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

# Setup after the balance
# Hold buffers that the tree and route stages placed against a later top
# clock stay on the paths from clk_axi into the top (top-15 kept 1.7 ps after
# three delay buffers came out). Setup is repaired here with a wider margin,
# so that the resizer can take some of them out again, and hold repair
# follows in the caller.
repair_timing -setup -setup_margin 15
