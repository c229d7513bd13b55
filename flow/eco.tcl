# Timing ECO on the routed database
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)
source $flow_dir/libraries.tcl

read_db $results/6_route.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/port_hold_ss.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Extracted timing before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set input_offsets [input_hold_offsets]
set input_hold_before [input_hold_worst $input_offsets]
puts [format "eco: before, setup %.2f ps, hold %.2f ps, input hold at SS %.2f ps" $setup_before $hold_before $input_hold_before]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair and reroute
# Only a routed database that misses is touched, since every round costs a
# detailed route. Input hold at SS under its margin counts as a miss, and so
# does setup under 10 ps, because sign-off's extraction read the lane's
# setup about 4 ps worse than this session. The top always takes one round
# for the clock trunk.
set setup_margin 10.0
# Unchanged cells are locked so that only new and resized cells move in
# legalization.
if {$level eq "fvit_top" || $setup_before < $setup_margin || $hold_before < 0 || $input_hold_before < $input_hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$level eq "fvit_top"} {
    source $flow_dir/trunk_balance.tcl
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin

  if {$level eq "fvit_top"} {
    source $flow_dir/port_setup.tcl
    source $flow_dir/port_hold.tcl
    source $flow_dir/modes.tcl
  }

  # Input hold at SS
  # The trunk balance has moved the top's clock, so the offsets are taken
  # again. Each capture pin under the margin gets one delay buffer a round,
  # of the fastest threshold that lifts it to the margin, so that the setup
  # paths into the same pin (the window valid and enable paths at the top)
  # lose as little as they can.
  set input_offsets [input_hold_offsets]
  set input_buffers 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [input_hold_ends $input_offsets $input_hold_margin]
    if {[dict size $ends] == 0} {
      break
    }
    dict for {name entry} $ends {
      lassign $entry slack pin
      set setup [get_property $pin slack_max]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name hold_input -net_name hold_input_net]
      foreach cell {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
        if {[dict size [input_hold_ends $input_offsets $input_hold_margin $pin]] == 0} {
          break
        }
        replace_cell $buffer $cell
      }
      puts [format "input hold: %s at %.1f ps, %s added, setup %.1f ps before and %.1f ps after" $name $slack \
        [get_property $buffer ref_name] $setup [get_property $pin slack_max]]
      incr input_buffers
    }
  }
  puts [format "input hold: %d buffers added, worst %.1f ps" $input_buffers [input_hold_worst $input_offsets]]

  # Hold at FF
  # Hold repair also pads the endpoints that meet hold narrowly, at the cost
  # of setup on the link inputs, so a lane that takes the round for its input
  # hold alone skips it.
  if {$level eq "fvit_top" || $setup_before < 0 || $hold_before < 0} {
    repair_timing -hold -hold_margin 2 -max_buffer_percent 2
  }

  # Input port buffers
  # Repair may fold a port's input buffer into the gate behind it, and
  # sign-off wants a buffer between every port and its logic: one top's
  # clock tree stage rebuilt win_valid's buffer and the gate after it into
  # one NAND2. Such a gate gets a buffer of its own again, in front of it
  # alone, so that the port's other loads keep their timing. The clock port
  # drives the tree's root buffer.
  foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] eq "clk"} {
      continue
    }
    set logic {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend logic $load
      }
    }
    if {[llength $logic] > 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $logic -buffer_name port_input -net_name port_input_net
      puts "eco: [get_full_name $port] buffered again in front of [llength $logic] gates"
    }
  }

  # Lane output drivers
  # Every lane output is a link to a top flop, timed from the register
  # nearest the mean clock arrival. A BUFx2 output buffer took 53 ps at SS
  # into the port's 5 fF, and the project's routed slack check read the
  # result bus at -4.5 ps where this session's scenes read it above the
  # margin. Hold repair pads these paths by downsizing the buffer, so after
  # it every output driver goes back to the BUFx6f of the routing stage.
  if {$level eq "fvit_lane"} {
    set output_drivers 0
    foreach port [get_ports -filter "direction == output"] {
      foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set driver [get_cells -of_objects $pin]
        if {[get_property $driver ref_name] ne "BUFx6f_ASAP7_75t_SL"} {
          replace_cell $driver BUFx6f_ASAP7_75t_SL
          incr output_drivers
        }
      }
    }
    puts "eco: $output_drivers output buffers made BUFx6f"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/7_eco_drc.rpt -verbose 1
  check_antennas -report_file $results/7_antenna.rpt

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts [format "eco: after, setup %.2f ps, hold %.2f ps, input hold at SS %.2f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [input_hold_worst [input_hold_offsets]]]
  if {$level eq "fvit_top"} {
    foreach pin [get_pins u_lane*/clk] {
      puts [format "eco: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# Reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 > $results/7_eco_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $results/7_eco_timing.rpt

write_db $results/7_eco.odb
write_def $results/7_eco.def
