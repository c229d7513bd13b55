# Clock arrival at every lane clock pin, SRAM and flop, flat at one corner

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)
set output $::env(OUTPUT_DIR)
file mkdir $output

if {!$::clock_tree_built} {
  error "clock arrivals: the clock tree is not built"
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set stream [open $output/clock_pins.csv w]
puts $stream "# corner $corner"
puts $stream "# netlists $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $stream "# parasitics $::env(TOP_SPEF) $::env(LANE_SPEF)"
puts $stream "kind,level,clock,pin,early,late"

# Lane clock pins
# The lane's clock port has no node of its own in the flat design, so it is
# timed at the first cells inside the lane: the latest of their late arrivals
# and the earliest of their early ones.
set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
foreach lane $lanes {
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"] {
    if {![$pin is_hierarchical]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $late] == 0} {
    error "clock arrivals: nothing on the clock pin of $lane"
  }
  foreach value [concat $early $late] {
    if {![finite $value]} {
      error "clock arrivals: no arrival at the clock pin of $lane"
    }
  }
  puts $stream [format "lane_pin,%s,clk,%s/clk,%.3f,%.3f" $lane $lane \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Every flop and SRAM clock pin
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock arrivals: $name is clocked by [llength $clocks] clocks"
  }
  set level [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
  set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "clock arrivals: no arrival at $name"
  }
  puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $kind $level [get_name [lindex $clocks 0]] $name $early $late]
  dict incr counts "$kind $level"
}
close $stream

dict for {key count} $counts {
  puts "$key: $count clock pins"
}
