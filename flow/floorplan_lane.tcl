# Lane floorplan
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_verilog $results/1_synth.v
link_design fvit_lane
read_sdc $::env(SDC_FILE)

# Outline
# The core holds the synthesized cells and macros at 62%, at 2:3, in whole
# sites and rows, so the outline follows the netlist until it is frozen.
# The spine edge is north. The lane is mirrored about X in the northwest
# quarter of the top.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set sites [expr {int(sqrt($cell_area / 0.62 / 1.5) / 0.054)}]
set rows [expr {int(1.5 * $sites * 0.054 / 0.27)}]
set margin 1.08
set lane_width [expr {$sites * 0.054 + 2 * $margin}]
set lane_height [expr {$rows * 0.27 + 2 * $margin}]
puts [format "floorplan: %.1f um2 of cells and macros, core %d sites by %d rows" $cell_area $sites $rows]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $margin $margin [expr {$lane_width - $margin}] [expr {$lane_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Macro columns
# Pins are on the west edge of every fakeram at R0. Pore-model SRAMs 0 to 2
# stand against the west edge turned MY, so their pins face a 10 um escape
# channel. The window-parameter SRAM, pore-model SRAM 3 and the event SRAM
# back onto that channel, also MY, with pins facing the logic. Survivor SRAMs
# 0 to 2 stand against the east edge at R0, pins facing the logic.
proc lane_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros under $unit"
  }
  return [lindex $found 0]
}

proc stack_column {units x orientation} {
  set y $::margin
  foreach unit $units {
    set inst [lane_macro $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $::macro_gap}]
  }
  return [expr {$y - $::macro_gap}]
}

set macro_gap 1.08
set channel 10.0
set pore_width [ord::dbu_to_microns [[[lane_macro u_pore_model0] getMaster] getWidth]]

set column_top [stack_column {u_pore_model0 u_pore_model1 u_pore_model2} $margin MY]
set inner_x [expr {$margin + $pore_width + $channel}]
stack_column {u_window_params u_pore_model3 u_events} $inner_x MY
stack_column {u_survivor0 u_survivor1 u_survivor2} [expr {$lane_width - $margin - $pore_width}] R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Escape channel
# A soft blockage keeps logic out of it, so that the pore-model pins can
# leave on M4 and climb to M5 and M6 over the inner column. It is soft
# because the row ends and taps inside it stay.
set channel_blockage [odb::dbBlockage_create [ord::get_db_block] \
  [ord::microns_to_dbu [expr {$margin + $pore_width}]] [ord::microns_to_dbu $margin] \
  [ord::microns_to_dbu $inner_x] [ord::microns_to_dbu $column_top]]
$channel_blockage setSoft

# Rows and taps
# Rows keep 2.16 um from the macros' ends. At 1.08 the first rail above a
# column lost its vias up to M5 and hung on one strap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 2.16

# Pins on the spine edge
# The clock pin sits in the middle of the edge, where the top's trunk ends.
place_pin -pin_name clk -layer M5 -location [list [expr {$lane_width / 2}] $lane_height] \
  -force_to_die_boundary

# Every other pin keeps its place in release 1.0's abstract, which chip
# floorplans were made for. The pin placer's own choice follows the netlist,
# so any change of the lane's logic would move them.
source $flow_dir/lane_pins.tcl

source $flow_dir/scan_swap.tcl

# Spare groups
# A staggered grid over the logic. The band between the tops of the macro
# columns and the spine edge holds the controller, load, traceback and
# result logic, so it gets three rows 14 um apart with points 30 um along
# them. Below it the rows are 22 um apart and the points 34 um along. A
# point on a macro or the escape channel moves 3 um past the nearer side
# of it, if that is less than half a step away, and two points closer than
# 8 um are one.
set keepouts [list [list [expr {$margin + $pore_width}] $margin $inner_x $column_top]]
set band_bottom 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
}

proc keepout_at {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 1.0 && $x <= $x1 + 1.0 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
      return $box
    }
  }
  return ""
}

set candidates {}
set y [expr {$lane_height - 5.0}]
for {set row 0} {$row < 3} {incr row} {
  for {set x [expr {8.0 + ($row % 2) * 15.0}]} {$x < $lane_width - 1.0} {set x [expr {$x + 30.0}]} {
    if {[keepout_at $x $y] eq ""} {
      lappend candidates [list $x $y]
    }
  }
  set y [expr {$y - 14.0}]
}
if {$y + 14.0 <= $band_bottom} {
  error "floorplan: the spare band reaches down to the macros"
}

set y [expr {$y + 14.0 - 22.0}]
for {set row 0} {$y > 0} {incr row} {
  for {set x [expr {10.0 + ($row % 2) * 17.0}]} {$x < $lane_width} {set x [expr {$x + 34.0}]} {
    set box [keepout_at $x $y]
    if {$box eq ""} {
      lappend candidates [list $x $y]
      continue
    }
    set best ""
    foreach side [list [expr {[lindex $box 0] - 3.0}] [expr {[lindex $box 2] + 3.0}]] {
      if {$side > 2.0 && $side < $lane_width - 2.0 && [keepout_at $side $y] eq "" && abs($side - $x) < 17.0} {
        if {$best eq "" || abs($side - $x) < abs($best - $x)} {
          set best $side
        }
      }
    }
    if {$best ne ""} {
      lappend candidates [list $best $y]
    }
  }
  set y [expr {$y - 22.0}]
}

set spare_points {}
foreach point $candidates {
  lassign $point x y
  set near 0
  foreach other $spare_points {
    if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= 8.0} {
      set near 1
    }
  }
  if {!$near} {
    lappend spare_points $point
  }
}
source $flow_dir/spares.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
