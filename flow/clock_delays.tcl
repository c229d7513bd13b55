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
