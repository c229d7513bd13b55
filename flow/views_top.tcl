# Top abstract and timing view, one corner a session
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
source $flow_dir/libraries.tcl

read_db $results/final.odb
set views $results/views

# Timing view
# As for the lane, the clock port's driving cell is left out and the tree is
# built. The lanes are macros here, timed by their own views, so the top's
# hand-off SPEF alone covers the wires. The shift mode's view takes the
# mode's name (fvit_top_shift_SS). The lanes keep their functional views in
# it, whose arcs already hold the scan inputs and outputs, since the scan
# enable selects a flop input and gates no check.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set library [expr {$mode eq "func" ? "fvit_top_$corner" : "fvit_top_${mode}_$corner"}]
read_spef $views/fvit_top_$corner.spef
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name $library $views/$library.lib

if {$mode eq "func" && $corner eq "SS"} {

  # Outline
  # write_abstract_lef blocks every layer over the bounding box, notch
  # included, and the technology LEF has no OVERLAP layer. The abstract is
  # therefore written from the database, with its obstructions over the L
  # alone, and the die must be the plan's L for that.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set half_width [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  set plan_outline [list {0 0} [list 0 $height] [list $half_width $height] [list $half_width $half_height] \
    [list $width $half_height] [list $width 0]]
  if {[$die xMin] != 0 || [$die yMin] != 0 || $width != 2 * $height
      || [lsort [[$block getDieAreaPolygon] getPoints]] ne [lsort $plan_outline]} {
    error "top abstract: the die [[$block getDieAreaPolygon] getPoints] is not a 2:1 rectangle less its northeast quarter"
  }
  set outline [list [list 0 0 $width $half_height] [list 0 $half_height $half_width $height]]

  proc microns {value} {
    string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
  }
  proc rect_line {box} {
    return "        RECT  [join [lmap value $box {microns $value}]] ;"
  }

  set lef [open $views/fvit_top.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
  puts $lef "MACRO fvit_top\n  FOREIGN fvit_top 0 0 ;\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [microns $width] BY [microns $height] ;"

  # Signal pins
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    puts $lef "    END\n  END [$bterm getName]"
  }

  # Supply pins
  # The chip lands its bumps on the M9 straps, and the M8 straps beneath
  # them belong to the same nets.
  foreach net {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
    foreach layer {M8 M9} {
      puts $lef "      LAYER $layer ;"
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            puts $lef [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
        }
      }
    }
    puts $lef "    END\n  END $net"
  }

  # Obstructions
  # Every layer up to M7 is taken over the L, and the notch stays free.
  puts $lef "  OBS"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {IMPLANT MASTERSLICE ROUTING}} {
      puts $lef "    LAYER [$layer getName] ;"
      foreach box $outline {
        puts $lef [string range [rect_line $box] 2 end]
      }
    }
    if {[$layer getName] eq "M7"} {
      break
    }
  }
  puts $lef "  END\nEND fvit_top\n\nEND LIBRARY"
  close $lef
}
