# Top floorplan
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_verilog $results/1_synth.v
link_design fvit_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster fvit_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Outline
# A 2a by a rectangle less its northeast quarter. The lanes set a: two rows
# of lanes, the 40 um west spine between them and a 10 um margin at the
# south and north edges. The east spine is the 20 um under the notch edge.
set west_spine 40.0
set edge 10.0
set channel 10.0
set a [expr {ceil((2 * $lane_height + $west_spine + 2 * $edge) / 0.27) * 0.27}]
set half [expr {$a / 2}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {2 * $a}] 0 [expr {2 * $a}] $half $a $half $a $a 0 $a] \
  -core_area [list $margin $margin [expr {2 * $a - $margin}] $margin \
    [expr {2 * $a - $margin}] [expr {$half - $margin}] [expr {$a - $margin}] [expr {$half - $margin}] \
    [expr {$a - $margin}] [expr {$a - $margin}] $margin [expr {$a - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Lanes
# Bottom row at R0 with pins north on the spine: two lanes west of the top
# slot and three east of it, flush with the east edge. The northwest quarter
# holds three lanes mirrored about X, pins south on the spine. Never rotated.
set pitch [expr {$lane_width + $channel}]
set lower_y $edge
set upper_y [expr {$a - $edge - $lane_height}]
set slots [list \
  u_lane0 $edge $lower_y R0 \
  u_lane1 [expr {$edge + $pitch}] $lower_y R0 \
  u_lane2 [expr {2 * $a - $edge - $lane_width - 2 * $pitch}] $lower_y R0 \
  u_lane3 [expr {2 * $a - $edge - $lane_width - $pitch}] $lower_y R0 \
  u_lane4 [expr {2 * $a - $edge - $lane_width}] $lower_y R0 \
  u_lane5 $edge $upper_y MX \
  u_lane6 [expr {$edge + $pitch}] $upper_y MX \
  u_lane7 [expr {$edge + 2 * $pitch}] $upper_y MX]
foreach {name x y orientation} $slots {
  set lane [$block findInst $name]
  if {$lane eq "NULL" || [$lane getMaster] ne $lane_master} {
    error "floorplan: no lane $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $lane setPlacementStatus FIRM
}

# Channels
# Plain channels between lanes take no top logic, only what repair puts in.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
foreach {west east y} [list \
    [expr {$edge + $lane_width}] [expr {$edge + $pitch}] $lower_y \
    [expr {2 * $a - $edge - $lane_width - $pitch - $channel}] [expr {2 * $a - $edge - $lane_width - $pitch}] $lower_y \
    [expr {2 * $a - $edge - $lane_width - $channel}] [expr {2 * $a - $edge - $lane_width}] $lower_y \
    [expr {$edge + $lane_width}] [expr {$edge + $pitch}] $upper_y \
    [expr {$edge + $lane_width + $pitch}] [expr {$edge + 2 * $pitch}] $upper_y] {
  soft_blockage $west $y $east [expr {$y + $lane_height}]
}

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pins
# Each interface is a row of pins in a fixed order on its edge, two tracks
# apart: events on the west edge across the spine, windows and the test and
# reset pins on the south edge under the top slot, results, AXI and axi_clk
# on the notch's vertical edge above a 20 um routing margin, and clk at the
# inner corner.
#
# Every row is put on the tracks of its layer (M4 and M5 share a 48 nm
# pitch from 12 nm), and every pin stands 0.1 um back from its edge. The
# router blocks all that lies outside the L, and pins centred on the edge
# left several hundred violations against it at every edge.
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]] {
      if {[string match $pattern $port] && $port ni $found} {
        lappend found $port
      }
    }
  }
  return $found
}

proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc pin_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set step 0.48
set inset 0.142
set events [ports {ev_*}]
pin_row $events M4 $inset [on_track [expr {$half - $step * [llength $events] / 2}]] 0 $step

set slot_west [expr {$edge + 2 * $pitch}]
set slot_east [expr {2 * $a - $edge - $lane_width - 2 * $pitch - $channel}]
set south [concat [ports {win_*}] [ports {rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}]]
pin_row $south M5 [on_track [expr {($slot_west + $slot_east - $step * [llength $south]) / 2}]] $inset $step 0

set notch_x [expr {$a - $inset}]
set notch [ports {res_* axi_clk s_axi_*}]
pin_row $notch M4 $notch_x [on_track [expr {$half + 20.0}]] 0 $step

place_pin -pin_name clk -layer M4 -location [list $notch_x [on_track [expr {$half + 1.0}]]]

source $flow_dir/scan_swap.tcl

# Spare groups
# One group at the top end of the link of every lane outside the top slot,
# 4 um into the spine from the middle of the lane's link pins. The top's
# own logic sits in the spine and the slot near the inner corner, where a
# staggered grid, 30 um along and 20 um apart, covers the 120 um west of
# the corner from the spine's middle to 42 um below it, and a column of
# two more stands in the strip east of the upper row.
set spare_points {}
foreach {name x y orientation} $slots {
  if {$x < $slot_east && $x + $lane_width > $slot_west} {
    continue
  }
  set sum 0.0
  set count 0
  foreach pin [[$block findInst $name] getITerms] {
    if {[regexp {^(ld_|rs_|rst_n)} [[$pin getMTerm] getName]]} {
      lassign [$pin getAvgXY] found pin_x pin_y
      set sum [expr {$sum + [ord::dbu_to_microns $pin_x]}]
      incr count
    }
  }
  set spine_y [expr {$orientation eq "R0" ? $lower_y + $lane_height + 4.0 : $upper_y - 4.0}]
  lappend spare_points [list [expr {$sum / $count}] $spine_y]
}

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$half + 20.0 - 20.0 * $row}]
  for {set x [expr {$a - 120.0 + ($row % 2) * 15.0}]} {$x <= $a - 2.0} {set x [expr {$x + 30.0}]} {
    lappend spare_points [list $x $y]
  }
}

set upper_east 0.0
foreach {name x y orientation} $slots {
  if {$orientation eq "MX"} {
    set upper_east [expr {max($upper_east, $x + $lane_width)}]
  }
}
foreach y [list [expr {$half + 40.0}] [expr {$half + 60.0}]] {
  lappend spare_points [list [expr {($upper_east + $a) / 2}] $y]
}
source $flow_dir/spares.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
