# MATCHES ECO on the routed top of release 1.0
# The patched RTL is synthesized with the released script. Its cones into the
# new registers and into the registers whose next state the patch changes are
# copied into the released database, where every gate that already exists
# (same function on the same inputs) is reused. The gates left driving nothing
# are swept. New cells are placed with every released cell locked, the new
# flops join the register block's clock branch and the nearest top chain, and
# only the changed nets are routed again.
set flow_dir flow
set eco_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl
source $eco_dir/cones.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set ::block $block
set db [ord::get_db]
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Extracted timing before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "eco: before, setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Released cells
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set removed {}
set added {}
set touched [dict create]

global_route -start_incremental

# Cones
# The patch adds MATCHES to the read multiplexer, so the read data and the
# read response change, besides the new registers. Every other register and
# output keeps its released logic, which the equivalence check then proves
# against the patched synthesis.
index_database $block
read_patched $::env(PATCHED_CELLS)
set ::new_tokens [dict create]
set changed_patterns {u_axi_regs.read_data* u_axi_regs.read_response*}

set endpoints {}
set new_registers {}
dict for {name cell} $::new_cells {
  lassign $cell master pins
  if {![is_register [cell_function $master]]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend new_registers $name
  } else {
    set listed 0
    foreach pattern $changed_patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
  }
  foreach {pin net} [new_inputs $name] {
    set token [new_token $net]
    if {$inst eq "NULL" || $token ne [db_token [[$inst findITerm $pin] getNet]]} {
      lappend endpoints [list $name $pin $net]
    }
  }
}
puts "eco: [llength $new_registers] new registers, [llength $endpoints] endpoints change"

# New cells
# A new register is the scan twin of the flop that synthesis gave, under the
# synthesized name. Logic gates are named eco_matches_N.
set gate_count 0
set realized [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc create_register {name} {
  set master [lindex [dict get $::new_cells $name] 0]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  # Brackets are escaped as in the released names, since they are no bus
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $escaped]
  lappend ::added [$inst getName]
  return $inst
}

proc driver_center {net} {
  set driver [db_driver $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  set port [lindex [$net getBTerms] 0]
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_tree {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$next getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [is_buffer [cell_function [[$inst getMaster] getName]]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc realize {token} {
  if {![string match new:* $token]} {
    if {$token in {0 1}} {
      error "eco: a new gate needs a constant, which the patch should not give"
    }
    # A port net keeps its input buffer, so a new load goes below it
    if {[llength [$token getBTerms]] > 0} {
      foreach net [buffer_tree $token] {
        if {[llength [$net getBTerms]] == 0} {
          touch $net
          return $net
        }
      }
    }
    touch $token
    return $token
  }
  set net_name [string range $token 4 end]
  if {[dict exists $::realized $net_name]} {
    return [dict get $::realized $net_name]
  }
  lassign [dict get $::new_driver $net_name] name pin
  set master [lindex [dict get $::new_cells $name] 0]
  set net [odb::dbNet_create $::block "eco_matches_net[incr ::gate_count]"]
  dict set ::realized $net_name $net
  touch $net
  if {[is_register [cell_function $master]]} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [create_register $name]
    }
    [$inst findITerm $pin] connect $net
    return $net
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "eco_matches_$::gate_count"]
  lappend ::added [$inst getName]
  [$inst findITerm $pin] connect $net
  foreach {input input_net} [new_inputs $name] {
    [$inst findITerm $input] connect [realize [new_token $input_net]]
  }
  return $net
}

set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [create_register $name]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
    $iterm disconnect
  }
  $iterm connect [realize [new_token $net]]
}

# Sweep
# Released cells that now drive nothing go, back to the registers.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return 1
    }
  }
  return 0
}

set gone [dict create]
set removed_boxes {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[dict exists $gone $net] || [has_loads $net]} {
    continue
  }
  set driver [db_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName]]
    if {[is_register $function] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach {pin input_net} [signal_inputs $inst] {
      if {$input_net ne "NULL"} {
        lappend old_nets $input_net
        touch $input_net
      }
    }
    lappend removed [$inst getName]
    set box [$inst getBBox]
    lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  dict set gone $net 1
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed by the patch"

# First places
# Each new cell starts at the mean of the cells it connects to, released
# cells held where they are, and the new ones settle over a few rounds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts [lmap name $added {$block findInst $name}]
set places [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_axi_regs.* [$inst getName]]} {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
foreach inst $new_insts {
  dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock
# The new flops join the branch that clocks CHUNKS. One more leaf buffer on
# its parent would take 33 sinks past the fanout limit of 32, so there are
# two, each placed at the middle of its half of the flops by x.
set flops [lsort -command {apply {{a b} {expr {[lindex [dict get $::places $a] 0] - [lindex [dict get $::places $b] 0]}}}} \
  [lmap name $new_registers {$block findInst $name}]]
set reference ""
foreach inst [$block getInsts] {
  if {[string match {u_axi_regs.chunks*} [$inst getName]]} {
    set reference $inst
    break
  }
}
set leaf [[db_driver [[$reference findITerm CLK] getNet]] getInst]
set parent [[$leaf findITerm A] getNet]
touch $parent
set halves [list [lrange $flops 0 [expr {[llength $flops] / 2}]] [lrange $flops [expr {[llength $flops] / 2 + 1}] end]]
set leaf_buffers {}
foreach half $halves {
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_leaf_matches_$index"]
  set net [odb::dbNet_create $block "clknet_leaf_matches_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  touch $net
  set sum_x 0
  set sum_y 0
  foreach flop $half {
    [$flop findITerm CLK] connect $net
    lassign [dict get $places $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set place [list [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]]
  dict set places $buffer $place
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend added [$buffer getName]
  puts "eco: [$buffer getName] ([[$leaf getMaster] getName]) drives [llength $half] flops from [$parent getName]"
}

# Scan enable
# Each new flop shares the enable net of the nearest released scan flop
# whose net has room under the fanout limit.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach flop $flops {
  lassign [dict get $places $flop] x y
  set best ""
  set best_distance 0
  foreach other $scan_flops {
    set net [[$other findITerm SE] getNet]
    if {[load_count $net] >= 31} {
      continue
    }
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
  touch $best
}

# Scan chain
# The new flops go into the top chain link, between two released flops on
# clk, that lies nearest them. A chain inverts at every flop, so the shift
# check reads the new length from the layout.
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [dict get $places $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $flops]}]
set middle_y [expr {$sum_y / [llength $flops]}]
set main_clock [db_token [[$block findBTerm clk] getNet]]
set link ""
set link_cost 0
foreach capture $scan_flops {
  set scan_net [[$capture findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  set head [db_token $scan_net]
  set launch [db_driver $head]
  if {$launch eq "" || ![string match SDF* [[[$launch getInst] getMaster] getName]]} {
    continue
  }
  set launch [$launch getInst]
  if {[db_token [[$launch findITerm CLK] getNet]] ne $main_clock || [db_token [[$capture findITerm CLK] getNet]] ne $main_clock} {
    continue
  }
  lassign [center $launch] launch_x launch_y
  lassign [center $capture] capture_x capture_y
  set cost [expr {abs($launch_x - $middle_x) + abs($launch_y - $middle_y) + abs($capture_x - $middle_x) + abs($capture_y - $middle_y)}]
  if {$link eq "" || $cost < $link_cost} {
    set link [list $launch $capture]
    set link_cost $cost
  }
}
if {$link eq ""} {
  error "eco: no chain link between flops on clk"
}
lassign $link launch capture

set order {}
set left $flops
lassign [center $launch] x y
while {[llength $left] > 0} {
  set nearest [lindex [lsort -real -index 1 [lmap flop $left {
    lassign [dict get $places $flop] flop_x flop_y
    list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  }]] 0 0]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  lassign [dict get $places $nearest] x y
}
set scan_net [[$capture findITerm SI] getNet]
[$capture findITerm SI] disconnect
touch $scan_net
foreach flop $order {
  [$flop findITerm SI] connect $scan_net
  set scan_net [[$flop findITerm QN] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    [$flop findITerm QN] connect $scan_net
  }
  touch $scan_net
}
[$capture findITerm SI] connect $scan_net
puts "eco: [llength $order] flops join the chain between [$launch getName] and [$capture getName]"

# Placement
# Fill gives way around the new cells, every other cell is locked, and the
# new ones are legalized. Repair then adds buffers to the new nets only,
# since every released cell is untouchable, and they are legalized the same way.
set margin [ord::microns_to_dbu 25]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {inst place} $places {
  lassign $place x y
  set x_min [expr {min($x_min, $x - $margin)}]
  set y_min [expr {min($y_min, $y - $margin)}]
  set x_max [expr {max($x_max, $x + $margin)}]
  set y_max [expr {max($y_max, $y + $margin)}]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
}
puts [format "eco: %d fill cells removed in %.1f by %.1f um" $fill_removed \
  [ord::dbu_to_microns [expr {$x_max - $x_min}]] [ord::dbu_to_microns [expr {$y_max - $y_min}]]]

# Released cells are locked while the new ones are legalized and repaired.
# Repair moves a clock trunk buffer that is only untouchable.
proc lock_released {block released} {
  set ::unlocked [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      set status [$inst getPlacementStatus]
      if {$status ne "LOCKED"} {
        dict set ::unlocked $inst $status
        $inst setPlacementStatus LOCKED
      }
    }
  }
}

proc unlock_released {} {
  dict for {inst status} $::unlocked {
    $inst setPlacementStatus $status
  }
}

lock_released $block $released
detailed_placement

# Loads on released nets
# A new gate first joins the head of a released buffer tree. It moves to
# the net of that tree whose driver stands nearest, among those with room
# under the fanout limit, so that repair adds few buffers. The port nets stay
# with their input buffers alone.
set moved_loads 0
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pins [list [$inst findITerm D]]
  } else {
    set pins [lmap pin [$inst getITerms] {if {[$pin isInputSignal]} {set pin} else {continue}}]
  }
  lassign [center $inst] x y
  foreach pin $pins {
    set net [$pin getNet]
    if {$net eq "NULL" || [string match eco_matches_* [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # A port net keeps its input buffer as its only load
    set best ""
    set best_distance 0
    set best_room 0
    foreach candidate [buffer_tree $net] {
      if {[llength [$candidate getBTerms]] > 0} {
        continue
      }
      set room [expr {[load_count $candidate] < 24}]
      lassign [driver_center $candidate] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$best eq "" || $room > $best_room || ($room == $best_room && $distance < $best_distance)} {
        set best $candidate
        set best_distance $distance
        set best_room $room
      }
    }
    if {$best ne "" && $best ne $net} {
      $pin disconnect
      $pin connect $best
      touch $best
      incr moved_loads
    }
  }
}
puts "eco: $moved_loads new loads moved down their buffer trees"

# Repair
# It may only add cells, since a resized released cell could need to move,
# and only on nets that the ECO changed. Placement estimates of the released
# wires are rougher than their routes, which sign-off passed.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![string match eco_matches_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst $leaf_buffers {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 2
detailed_placement
unlock_released
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [lsearch -exact $added [$inst getName]] < 0} {
    lappend added [$inst getName]
    foreach pin [$inst getITerms] {
      touch [$pin getNet]
    }
  }
}

# Routing
# Only the nets whose pins changed lose their wires, and the router then
# connects them again.
global_route -end_incremental
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# Fill and final outputs
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "eco: after, setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 > $results/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $results/eco_timing.rpt

set stream [open $results/eco_cells.txt w]
foreach name [lsort $added] {
  puts $stream "added $name"
}
foreach name [lsort $removed] {
  puts $stream "removed $name"
}
foreach name [lsort [lmap flop $flops {$flop getName}]] {
  puts $stream "register $name"
}
foreach inst $leaf_buffers {
  puts $stream "leaf [$inst getName]"
}
puts $stream "link [$launch getName] [$capture getName]"
close $stream

# Cell outlines around the change, for its picture
set area_margin [ord::microns_to_dbu 5]
set area_x_min 1e12
set area_y_min 1e12
set area_x_max -1e12
set area_y_max -1e12
set added_set [dict create]
foreach name $added {
  dict set added_set $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set area_x_min [expr {min($area_x_min, [$box xMin] - $area_margin)}]
  set area_y_min [expr {min($area_y_min, [$box yMin] - $area_margin)}]
  set area_x_max [expr {max($area_x_max, [$box xMax] + $area_margin)}]
  set area_y_max [expr {max($area_y_max, [$box yMax] + $area_margin)}]
}
set stream [open $results/eco_area.txt w]
puts $stream [list area $area_x_min $area_y_min $area_x_max $area_y_max]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $area_x_min || [$box xMin] > $area_x_max || [$box yMax] < $area_y_min || [$box yMin] > $area_y_max} {
    continue
  }
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set kind [expr {[dict exists $added_set [$inst getName]] ? "added" : "released"}]
  if {[$master isBlock]} {
    set kind block
  }
  puts $stream [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $removed_boxes {
  puts $stream [list removed {*}$box]
}
close $stream

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
