# Spare groups
# The floorplan script sets spare_points, a list of {x y} centres in um, and
# sources this file after the rows, taps and scan swap. Each group is two
# abutting rows of cells at the legal place nearest its point. Every spare
# keeps status FIRM from here on, so placement flows around it.
set block [ord::get_db_block]
set db [ord::get_db]

# Contents, lower row then upper row
set spare_rows {
  {flop0 SDFHx1_ASAP7_75t_R nand2_rvt NAND2x1_ASAP7_75t_R nand2_lvt NAND2x1_ASAP7_75t_L
   aoi22 AOI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R
   tiehi TIEHIx1_ASAP7_75t_R}
  {flop1 SDFHx1_ASAP7_75t_R nor2_rvt NOR2x1_ASAP7_75t_R nor2_lvt NOR2x1_ASAP7_75t_L
   oai22 OAI22x1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}
}

# NAND2 and OAI22 inputs are tied high, every other input low, so that no
# spare output toggles
set tied_high {nand2_rvt nand2_lvt oai22}

# Row width of each half of a group
set spare_widths {}
foreach row $spare_rows {
  set width 0
  foreach {cell master} $row {
    incr width [[$db findMaster $master] getWidth]
  }
  lappend spare_widths $width
}
set spare_span [tcl::mathfunc::max {*}$spare_widths]

# Occupied boxes: macros, taps, placement blockages and the groups placed
# so far
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_is_free {row x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
    return 0
  }
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach other $::occupied {
    lassign $other other_x0 other_y0 other_x1 other_y1
    if {$other_x0 < $x1 && $other_x1 > $x0 && $other_y0 < $y1 && $other_y1 > $y0} {
      return 0
    }
  }
  return 1
}

# Rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_heights [lsort -integer [dict keys $rows_at]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {y x0 x1} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    if {[row_is_free $row $x0 $x1]} {
      return $row
    }
  }
  return ""
}

# Nearest legal place: rows tried outward from the point, then sites
# outward along the rows, up to 10 um each way
proc spare_place {x y} {
  set target_x [expr {[ord::microns_to_dbu $x] - $::spare_span / 2}]
  set target_y [expr {[ord::microns_to_dbu $y] - $::row_height}]
  set lower [lindex $::row_heights 0]
  set base [expr {$lower + round(double($target_y - $lower) / $::row_height) * $::row_height}]
  set origin [[[lindex [$::block getRows] 0] getBBox] xMin]
  set start_x [expr {$origin + round(double($target_x - $origin) / $::site_width) * $::site_width}]
  set reach [ord::microns_to_dbu 10.0]
  for {set step 0} {$step * $::row_height <= $reach} {incr step} {
    foreach row_y [lsort -unique [list [expr {$base - $step * $::row_height}] [expr {$base + $step * $::row_height}]]] {
      for {set shift 0} {$shift * $::site_width <= $reach} {incr shift} {
        foreach place_x [lsort -unique [list [expr {$start_x - $shift * $::site_width}] [expr {$start_x + $shift * $::site_width}]]] {
          set x1 [expr {$place_x + $::spare_span}]
          set lower_row [row_at $row_y $place_x $x1]
          set upper_row [row_at [expr {$row_y + $::row_height}] $place_x $x1]
          if {$lower_row ne "" && $upper_row ne ""} {
            return [list $place_x $lower_row $upper_row]
          }
        }
      }
    }
  }
  error [format "spares: no room for a group near %.1f, %.1f" $x $y]
}

# Groups
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach point $spare_points {
  lassign $point x y
  lassign [spare_place $x $y] place_x lower_row upper_row
  set name [format "spare_%02d" $group]
  set tie_high [odb::dbNet_create $block ${name}_tie_high]
  set tie_low [odb::dbNet_create $block ${name}_tie_low]

  foreach row_cells $spare_rows row [list $lower_row $upper_row] {
    set cell_x $place_x
    set row_y [[$row getBBox] yMin]
    foreach {cell master_name} $row_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$cell]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]

      switch -glob $cell {
        tiehi {
          [$inst findITerm H] connect $tie_high
        }
        tielo {
          [$inst findITerm L] connect $tie_low
        }
        flop* {
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          set tie [expr {$cell in $tied_high ? $tie_high : $tie_low}]
          foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
              [$inst findITerm [$term getName]] connect $tie
            }
          }
        }
      }

      # The tree builder refuses a flop that may not be touched, so only
      # the gates and ties are held here; cts.tcl holds the flops after it.
      if {![string match flop* $cell]} {
        $inst setDoNotTouch 1
      }
    }
  }
  lappend occupied [list $place_x [[$lower_row getBBox] yMin] [expr {$place_x + $spare_span}] [[$upper_row getBBox] yMax]]
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
  incr group
}
puts "spares: $group groups of [expr {[llength [concat {*}$spare_rows]] / 2}] cells each"
