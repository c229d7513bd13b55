# Registers pulled within reach of a spare group
# A register farther than spare_reach_um from every spare group is moved
# along the line towards the nearest group until it is that far away, so
# that a metal-only fix can reach it with a spare gate within 20 um.
# Legalization then moves it by a site or two at most.
set block [ord::get_db_block]
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $spare_boxes] == 0} {
  error "spare reach: no spare groups"
}
set spare_centres [lmap {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]

set limit [ord::microns_to_dbu $spare_reach_um]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance 1e12
  foreach centre $spare_centres {
    lassign $centre centre_x centre_y
    set d [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $centre
    }
  }
  if {$distance > $limit} {
    lassign $nearest centre_x centre_y
    set share [expr {$limit / $distance}]
    $inst setLocation [expr {round($centre_x + ($x - $centre_x) * $share - [$box dx] / 2.0)}] \
      [expr {round($centre_y + ($y - $centre_y) * $share - [$box dy] / 2.0)}]
    incr moved
  }
}
puts "spare reach: $moved registers moved within reach of a spare group"
