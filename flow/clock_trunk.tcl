# Clock trunk of the top
# The clock enters at the inner corner of the notch, in the middle of the
# spine. Each lane gets a chain of its own with the same number of buffers
# and the same wire between them, so that all eight lane pins see the same
# arrival. A chain to a near lane overshoots along the spine and comes back.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_R]
set root_master [$db findMaster BUFx16f_ASAP7_75t_R]
# At SS a stage costs about 35 ps in the buffer alone, so the chains take
# long steps: 90 um of M5 adds about 20 ps of wire delay to a stage.
set spacing 90.0
source [file join [file dirname [info script]] clock_delays.tcl]

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc to_um {value} {
  return [ord::dbu_to_microns $value]
}

# Yosys refuses a netlist in which a net and an instance share a name, so
# the trunk's nets take the prefix clknet_.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set half_width [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[to_dbu $x] - $half_width}] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Point at a distance along a path of waypoints
proc along {waypoints distance} {
  lassign [lindex $waypoints 0] x y
  foreach point [lrange $waypoints 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x + ($next_x - $x) * $share}] [expr {$y + ($next_y - $y) * $share}]]
    }
    set distance [expr {$distance - $length}]
    lassign $point x y
  }
  return [list $x $y]
}

# Clock port, divider gate and sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set lane_pins {}
set divider_pin ""
set top_pins {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "fvit_lane"} {
    lappend lane_pins $pin
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set divider_pin $pin
  } else {
    lappend top_pins $pin
  }
}
if {[llength $lane_pins] != 8 || $divider_pin eq ""} {
  error "clock trunk: [llength $lane_pins] lane pins, divider gate '$divider_pin'"
}
foreach pin [concat $lane_pins [list $divider_pin] $top_pins] {
  $pin disconnect
}

# Root
# The root buffer stands just inside the corner and drives the first buffer
# of every chain, the divider gate and the top's own branch.
set root_net [new_net clknet_trunk_root]
set root_x [expr {$root_x - 3.0}]
new_buffer $root_master clk_trunk_root $root_x $root_y $clock_net $root_net

# Chain paths
# Every chain runs along the middle of its spine: the west spine between
# the two rows, or the narrower east spine under the notch edge.
set lower_top 0
set upper_bottom 1e9
foreach pin $lane_pins {
  lassign [$pin getAvgXY] found x y
  set y [to_um $y]
  if {$y < $root_y} {
    set lower_top [expr {max($lower_top, $y)}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y)}]
  }
}
set west_middle [expr {($lower_top + $upper_bottom) / 2}]
set east_middle [expr {($lower_top + $root_y - 1.0) / 2}]

set paths {}
set longest 0
foreach pin $lane_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [to_um $pin_x]
  set pin_y [to_um $pin_y]
  set middle [expr {$pin_x < $root_x ? $west_middle : $east_middle}]
  set direct [expr {abs($root_y - $middle) + abs($pin_x - $root_x) + abs($pin_y - $middle)}]
  lappend paths [list $pin $pin_x $pin_y $middle $direct]
  set longest [expr {max($longest, $direct)}]
}
set stages [expr {int(ceil($longest / $spacing)) - 1}]
set step [expr {$longest / ($stages + 1)}]
puts [format "clock trunk: chains of %d buffers, %.1f um apart, over %.1f um" $stages $step $longest]

# Chains
foreach path $paths {
  lassign $path pin pin_x pin_y middle direct
  set lane [[$pin getInst] getName]
  set direction [expr {$pin_x < $root_x ? -1 : 1}]
  set overshoot [expr {$pin_x + $direction * ($longest - $direct) / 2}]
  set waypoints [list [list $root_x $root_y] [list $root_x $middle] [list $overshoot $middle] \
    [list $pin_x $middle] [list $pin_x $pin_y]]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [along $waypoints [expr {$stage * $step}]] x y
    set output [new_net clknet_trunk_${lane}_$stage]
    new_buffer $trunk_master clk_trunk_${lane}_$stage $x $y $net $output
    set net $output
  }
  $pin connect $net
}

# Divider gate and the top's branch
# Both start beside the root. Their delay is set below, once the trees
# under them are built.
set divider [$divider_pin getInst]
$divider setLocation [to_dbu [expr {$root_x - 6.0}]] [to_dbu [expr {$root_y - 1.0}]]
$divider setPlacementStatus PLACED
set divider_net [new_net clk_divider_in]
new_buffer $trunk_master clk_divider_pad $root_x [expr {$root_y - 3.0}] $root_net $divider_net
$divider_pin connect $divider_net

set tap_net [new_net clknet_top_tap]
set top_input [new_net clknet_top_pad]
new_buffer $trunk_master clk_top_pad [expr {$root_x - 6.0}] [expr {$root_y + 2.0}] $root_net $top_input
new_buffer $trunk_master clk_top_tap [expr {$root_x - 9.0}] [expr {$root_y + 2.0}] $top_input $tap_net
foreach pin $top_pins {
  $pin connect $tap_net
}

detailed_placement

# Trees under the top's tap and the divider gate
set divided_net [[$divider findITerm GCLK] getNet]
clock_tree_synthesis -clk_nets [list [$tap_net getName] [$divided_net getName]] \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R} -max_skew 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay to the targets
# The lanes' registers see the lane pin's arrival plus the lane's own tree,
# which the slow view gives as its clock tree path. The top's registers are
# delayed to that mean, and the divided clock to 420 ps, under its 450 ps cap
# with the late derate. Each added buffer goes in ahead of the branch.
proc pad_branch {name input_net sinks target} {
  for {set round 0} {$round < 12} {incr round} {
    set arrival [mean_arrival $sinks]
    puts [format "clock trunk: %s at %.1f ps, target %.1f ps" $name $arrival $target]
    if {$arrival > $target - 12.0} {
      return
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$input_net getName]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    estimate_parasitics -placement
  }
}

set lane_pin_names [lmap pin $lane_pins {get_pins [[$pin getInst] getName]/clk}]
# Wires estimated from placement put the lane pins about 90 ps later than
# extraction after routing does (top-14: 326 to 352 ps against 233 to
# 248 ps), so the top's target comes down by that much. The trunk balance
# on extracted wires corrects what remains.
set trunk_estimate_bias 90.0
set lane_arrival [expr {[mean_arrival $lane_pin_names] + 1.05 * [lane_tree_delay $::env(LANE_VIEWS)/fvit_lane_SS.lib] - $trunk_estimate_bias}]
pad_branch clk_top $top_input [top_registers clk] $lane_arrival
pad_branch clk_divider $divider_net [top_registers clk_axi] 420.0
detailed_placement

# Timing repair must leave the trunk as it is
# Its nets are held too, since repair_design otherwise splits a long trunk
# segment with small buffers (top-13 took five on the way to lane 0, 100 ps).
# The tap's own net is the root of the top's tree and stays free.
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets clk]
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] && [$inst getName] ne "clk_top_tap"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
foreach pin $lane_pin_names {
  puts [format "clock trunk: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
