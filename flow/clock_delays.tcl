# Clock arrival helpers for the top's trunk

# Mean late arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The lane's own tree, as its slow view gives it (third slew step)
proc lane_tree_delay {library} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"} $text -> values]} {
    error "clock delays: no clock tree path in $library"
  }
  return [lindex [split $values ,] 2]
}

# Registers of the top on clk and on the divided clock, lanes left out
proc top_registers {clock} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock && ![string match u_lane* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Registers that a mean clock arrival counts
# As in the constraints, these are the edge-triggered registers on clk,
# without macros and without the cells that drive a clock (clock gates and
# the divider).
proc reference_registers {} {
  set found {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend found $pin
    }
  }
  return $found
}

# Early and late arrival of the rising clk edge at a pin, empty where that
# edge does not reach it (a register of the divided clock). Pin properties
# give the worst over every scene, so a scene's own figures come from its
# arrival report.
proc clock_arrival {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable report [list report_arrival {*}$options -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return {}
  }
  return [list $early $late]
}
