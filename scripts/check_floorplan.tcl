# Floorplan and scan targets of a placed level, named by LEVEL and DEF_FILE in the environment

set level $::env(LEVEL)
set failures 0
set passes 0

proc result {name ok text} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $text"
  } else {
    incr ::failures
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Libraries and layout
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Side of a box that a set of pin shapes lies on: west, east, south or north
proc pin_side {pins_box outline} {
  lassign $pins_box px0 py0 px1 py1
  lassign $outline x0 y0 x1 y1
  set gaps [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $side
      set best_gap $gap
    }
  }
  return $best
}

proc macro_pin_side {inst} {
  set box ""
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [box_um [$pin getBBox]]
    if {$box eq ""} {
      set box $pin_box
    } else {
      lassign $box x0 y0 x1 y1
      lassign $pin_box a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return [pin_side $box [box_um [$inst getBBox]]]
}

proc port_side {port} {
  set box ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set box [box_um $shape]
    }
  }
  if {$box eq ""} {
    return unplaced
  }
  return [pin_side $box [list $::die_x0 $::die_y0 $::die_x1 $::die_y1]]
}

proc port_center {port} {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box_um $shape] x0 y0 x1 y1
      return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  return ""
}

proc find_macro {unit} {
  set found {}
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${unit}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Utilization
# The outline is drawn for 62% at synthesis, and placement only adds buffers and taps, so a placed level below
# 62% has an outline that is too large. Above 75% routing is at risk.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "fvit_lane"} {
  result utilization [expr {$utilization >= 62.0 && $utilization <= 75.0}] \
    [format "%.1f%% of the core (62 to 75)" $utilization]
} else {
  puts [format "utilization: %.1f%% of the core's bounding box, notch included" $utilization]
}

# Keep-outs
set blocked 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [box_um [$blockage getBBox]]
  foreach inst $cells {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $area]} {
      incr blocked
    }
  }
}
result keep_outs [expr {$blocked == 0}] "$blocked cells inside placement blockages"

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Routing layers
# Lanes use M1 to M6 and the top M1 to M7. M8 and M9 carry only supply straps.
# A wire's layer is read at every step, vias included, because a route can
# climb above its top layer through a via and go on there.
set top_signal [expr {$level eq "fvit_lane" ? 6 : 7}]
set high {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal} {
        lappend high [$port getName]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      lappend high [$net getName]
      break
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] \
  "[llength $high] ports or nets above M$top_signal [lrange $high 0 4]"

set strap_layers [expr {$level eq "fvit_lane" ? {M1 M2 M5 M6} : {M1 M2 M5 M6 M7 M8 M9}}]
set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL" && [[$shape getTechLayer] getName] ni $strap_layers} {
        lappend stray "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
set stray [lsort -unique $stray]
result supply_layers [expr {[llength $stray] == 0}] "supply wires off $strap_layers: [lrange $stray 0 4]"

if {$level eq "fvit_lane"} {

  # Lane pins
  # Every signal pin sits on the spine edge, which is north at R0.
  set off_edge {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set side [port_side $port]
    if {$side ne "north"} {
      lappend off_edge "[$port getName]=$side"
    }
  }
  result pin_sides [expr {[llength $off_edge] == 0}] "[llength $off_edge] pins off the north edge [lrange $off_edge 0 4]"

  # Macro columns
  # Pore-model SRAMs 0 to 2 stand against the west edge with their pins facing the escape channel. The inner
  # column (window parameters at the south, pore model 3, events) backs onto the channel with pins facing the
  # logic, and the survivor SRAMs stand against the east edge with pins facing the logic.
  set columns {
    u_pore_model0 outer east u_pore_model1 outer east u_pore_model2 outer east
    u_window_params inner east u_pore_model3 inner east u_events inner east
    u_survivor0 survivor west u_survivor1 survivor west u_survivor2 survivor west
  }
  set column_edges [dict create]
  foreach {unit column pins_toward} $columns {
    set found [find_macro $unit]
    if {[llength $found] != 1} {
      result macro/$unit 0 "[llength $found] macros found"
      continue
    }
    set inst [lindex $found 0]
    set orientation [$inst getOrient]
    set side [macro_pin_side $inst]
    result macro/$unit [expr {$side eq $pins_toward && $orientation in {R0 MX MY MXY}}] \
      "$orientation, pins on its $side edge (wanted $pins_toward, never rotated)"
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend column_edges $column [list $x0 $y0 $x1 $y1]
  }

  if {[dict size $column_edges] == 3} {
    dict for {column boxes} $column_edges {
      set lefts [lmap box $boxes {lindex $box 0}]
      set offset [expr {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts]}]
      result column/$column/aligned [expr {$offset <= 0.1}] [format "west edges within %.2f um" $offset]
    }
    set outer_east [tcl::mathfunc::max {*}[lmap box [dict get $column_edges outer] {lindex $box 2}]]
    set outer_west [tcl::mathfunc::min {*}[lmap box [dict get $column_edges outer] {lindex $box 0}]]
    set inner_west [tcl::mathfunc::min {*}[lmap box [dict get $column_edges inner] {lindex $box 0}]]
    set survivor_east [tcl::mathfunc::max {*}[lmap box [dict get $column_edges survivor] {lindex $box 2}]]
    result column/outer [expr {$outer_west - $core_x0 <= 1.5}] [format "%.2f um from the west core edge" [expr {$outer_west - $core_x0}]]
    result column/survivor [expr {$core_x1 - $survivor_east <= 1.5}] [format "%.2f um from the east core edge" [expr {$core_x1 - $survivor_east}]]

    # Escape channel
    set channel [expr {$inner_west - $outer_east}]
    result channel/escape [near $channel 10.0 0.6] [format "%.2f um between the outer and inner columns (10)" $channel]
    set window [lindex [find_macro u_window_params] 0]
    set window_y [lindex [box_um [$window getBBox]] 1]
    set lowest [tcl::mathfunc::min {*}[lmap box [dict get $column_edges inner] {lindex $box 1}]]
    result column/window_params [expr {$window_y <= $lowest}] "the window-parameter SRAM is the south end of the inner column"
  }

} else {

  # Top outline
  # The die is 2a by a less its northeast quarter.
  set a [expr {$die_y1 - $die_y0}]
  set width [expr {$die_x1 - $die_x0}]
  result outline [near $width [expr {2 * $a}] [expr {0.01 * $a}]] [format "%.1f by %.1f um (2:1)" $width $a]
  set mid_x [expr {$die_x0 + $a}]
  set mid_y [expr {$die_y0 + $a / 2}]
  set notch [list $mid_x $mid_y $die_x1 $die_y1]

  set in_notch 0
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $notch]} {
      incr in_notch
    }
  }
  result keep_outs/notch [expr {$in_notch == 0}] "$in_notch instances in the northeast quarter"

  # Lanes
  # Five lanes in the bottom row at R0 and three in the northwest quarter mirrored about X, never rotated.
  # The top logic keeps the bottom-row slot at the inner corner.
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fvit_lane"} {
      lappend lanes $inst
    }
  }
  result lanes/count [expr {[llength $lanes] == 8}] "[llength $lanes] lanes"
  set bottom {}
  set upper {}
  foreach inst $lanes {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orientation [$inst getOrient]
    if {$y1 <= $mid_y} {
      lappend bottom [list $x0 $x1 $y1 [$inst getName]]
      result lane/[$inst getName] [expr {$orientation eq "R0"}] "bottom row, $orientation (wanted R0)"
    } elseif {$y0 >= $mid_y && $x1 <= $mid_x} {
      lappend upper [list $x0 $x1 $y0 [$inst getName]]
      result lane/[$inst getName] [expr {$orientation eq "MX"}] "northwest quarter, $orientation (wanted MX)"
    } else {
      result lane/[$inst getName] 0 "outside both rows, $orientation"
    }
  }
  result lanes/rows [expr {[llength $bottom] == 5 && [llength $upper] == 3}] \
    "[llength $bottom] in the bottom row, [llength $upper] in the northwest quarter"

  set slot [list [expr {$die_x0 + 2 * $a / 3}] $die_y0 $mid_x $mid_y]
  set in_slot {}
  foreach inst $lanes {
    if {[overlaps [box_um [$inst getBBox]] $slot]} {
      lappend in_slot [$inst getName]
    }
  }
  result top_slot [expr {[llength $in_slot] == 0}] "lanes in the top logic's slot: $in_slot"

  # Channels
  # Plain channels between lanes of a row stay under 12 um. The gap across the top slot is not a channel.
  foreach row [list bottom upper] {
    set sorted [lsort -real -index 0 [set $row]]
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {[overlaps [list [lindex $left 1] $mid_y [lindex $right 0] $mid_y] [list {*}[lrange $slot 0 1] {*}[lrange $slot 2 3]]] || $gap > 0.25 * $a} {
        continue
      }
      result channel/[lindex $left 3]/[lindex $right 3] [expr {$gap > 0 && $gap < 12.0}] [format "%.2f um (under 12)" $gap]
    }
  }

  # Spines
  # 40 um between the rows in the west half, 20 um along the notch edge in the east half.
  if {[llength $bottom] && [llength $upper]} {
    set west_bottom [tcl::mathfunc::max {*}[lmap lane $bottom {expr {[lindex $lane 1] <= $mid_x ? [lindex $lane 2] : -1e9}}]]
    set west_upper [tcl::mathfunc::min {*}[lmap lane $upper {lindex $lane 2}]]
    set west_spine [expr {$west_upper - $west_bottom}]
    result spine/west [near $west_spine 40.0 1.0] [format "%.2f um (40)" $west_spine]
    set east_tops [lmap lane $bottom {expr {[lindex $lane 0] >= $mid_x ? [lindex $lane 2] : 1e9}}]
    set east_spine [expr {$mid_y - [tcl::mathfunc::max {*}[lmap top $east_tops {expr {$top < 1e9 ? $top : -1e9}}]]}]
    result spine/east [near $east_spine 20.0 1.0] [format "%.2f um below the notch edge (20)" $east_spine]
  }

  # Top pins
  # ev_* on the west edge at the spine, win_* on the south edge under the top slot, results, AXI and axi_clk on
  # the notch's vertical edge above the inner corner, clk at the inner corner.
  set misplaced {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set at [port_center $port]
    if {$at eq ""} {
      if {[$port getSigType] ni {POWER GROUND}} {
        lappend misplaced "$name=unplaced"
      }
      continue
    }
    lassign $at x y
    if {[string match ev_* $name]} {
      set ok [expr {[near $x $die_x0 1.0] && abs($y - $mid_y) <= 30.0}]
    } elseif {[string match win_* $name]} {
      set ok [expr {[near $y $die_y0 1.0] && $x >= [lindex $slot 0] && $x <= [lindex $slot 2]}]
    } elseif {[string match res_* $name] || [string match s_axi_* $name] || $name eq "axi_clk"} {
      set ok [expr {[near $x $mid_x 1.0] && $y >= $mid_y && $y <= $die_y1}]
    } elseif {$name eq "clk"} {
      set ok [expr {abs($x - $mid_x) <= 5.0 && abs($y - $mid_y) <= 5.0}]
    } else {
      continue
    }
    if {!$ok} {
      lappend misplaced [format "%s at %.1f,%.1f" $name $x $y]
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

  # Spine straps
  # The spines' M4 and M6 are kept for the buses. No M4 strap may run along
  # the west spine, and M6 only the top grid's straps, one of each net every
  # 10.8 um, which join M5 to M7.
  set spine_box [list $die_x0 [expr {$mid_y - 20.0}] $mid_x [expr {$mid_y + 20.0}]]
  set m4_straps 0
  set m6_rows [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M4 M6}} {
          continue
        }
        set box [box_um $shape]
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 <= $y1 - $y0 || ![overlaps $box $spine_box]} {
          continue
        }
        if {[[$shape getTechLayer] getName] eq "M4"} {
          incr m4_straps
        } else {
          dict lappend m6_rows [$net getName] [expr {($y0 + $y1) / 2.0}]
        }
      }
    }
  }
  set m6_close 0
  dict for {name rows} $m6_rows {
    set rows [lsort -real -unique $rows]
    for {set i 1} {$i < [llength $rows]} {incr i} {
      if {[lindex $rows $i] - [lindex $rows [expr {$i - 1}]] < 10.79} {
        incr m6_close
      }
    }
  }
  set m6_count [llength [concat {*}[dict values $m6_rows]]]
  result spine/straps [expr {$m4_straps == 0 && $m6_close == 0}] \
    "$m4_straps M4 straps and $m6_count M6 straps along the west spine, $m6_close M6 straps closer than 10.8 um to the last of their net"
}

# Scan chains
# Each scan_in bit reaches one chain of scan flops, possibly through buffers and inverters, and the chain's last flop drives its
# scan_out bit. Every scan flop is on exactly one chain and the chains differ by at most one flop.
proc next_sinks {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$master eq "fvit_lane" && [regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} {
      lappend found [list lane $inst $bit]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_sinks [$out getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
      lappend found [list port $port]
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set through [dict create]
set chained 0
set broken {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set sinks [next_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set lanes [lsearch -all -inline -index 0 $sinks lane]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $lanes] == 1 && [llength $flops] == 0 && [llength $ports] == 0} {
      lassign [lindex $lanes 0] kind inst bit
      dict lappend through $chain "[$inst getName]/$bit"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } elseif {[llength $flops] == 1 && [llength $lanes] == 0 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited [$inst getName]]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set qn [$inst findITerm QN]
      set net [expr {$qn eq "NULL" ? [[$inst findITerm Q] getNet] : [$qn getNet]}]
    } elseif {[llength $flops] == 0 && [llength $lanes] == 0 && [llength $ports] == 1} {
      set end [[lindex $ports 0 1] getName]
      break
    } else {
      lappend broken "chain $chain forks or stops after $length flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  lappend chain_lengths $length
  incr chained $length
  incr chain
}
if {$chain == 0} {
  result scan/chains 0 "no scan_in port"
} else {
  result scan/chains [expr {[llength $broken] == 0}] "$chain chains [join $chain_lengths /] [lrange $broken 0 2]"
  result scan/coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on a chain"
}
if {$level eq "fvit_top" && $chain > 0} {
  set visits [concat {*}[dict values $through]]
  result scan/lanes [expr {[llength $visits] == 16 && [llength [lsort -unique $visits]] == 16}] \
    "[llength [lsort -unique $visits]] of the 16 lane chains joined, [llength $visits] visits"
}
if {$chain > 0 && [llength $broken] == 0} {
  set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
  result scan/balance [expr {$spread <= 1}] "lengths differ by $spread"
}

# Scan enable tree
# scan_en reaches every scan flop through buffers, none of which drives more than 32 pins.
proc tree_fanout {net} {
  set worst [llength [lsearch -all [lmap pin [$net getITerms] {$pin isOutputSignal}] 0]]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set worst [expr {max($worst, [tree_fanout [$out getNet]])}]
      }
    }
  }
  return $worst
}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  result scan/enable 0 "scan_en is not connected"
} else {
  set fanout [tree_fanout [$scan_enable getNet]]
  result scan/enable [expr {$fanout <= 32}] "largest fanout in the scan_en tree is $fanout (32)"
}

puts "check_floorplan $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
