# Flat timing at every lane port, one mode and corner a session

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set output $::env(OUTPUT_DIR)
file mkdir $output

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc worst {side values} {
  foreach value $values {
    if {![finite $value]} {
      return untimed
    }
  }
  format %.3f [tcl::mathfunc::$side {*}$values]
}

# Uncertainty of clk
# The timer has no query for it, so it is taken back out of register checks
# that clk captures, whose figures must all agree. The pessimism removal comes
# signed as it was applied.
proc clock_uncertainty {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -to [get_clocks clk] -group_path_count 20 -sort_by_slack] {
    if {![$end is_check] || [$end is_path_delay]} {
      continue
    }
    set arrival [sta::time_sta_ui [$end target_clk_arrival]]
    set margin [sta::time_sta_ui [$end margin]]
    set crpr [sta::time_sta_ui [$end check_crpr]]
    set required [sta::time_sta_ui [$end data_required_time]]
    if {$side eq "max"} {
      lappend found [expr {$arrival + $crpr - $margin - $required}]
    } else {
      lappend found [expr {$required - $arrival - $crpr - $margin}]
    }
  }
  if {[llength $found] == 0} {
    error "port timing: no $side register check is captured by clk"
  }
  set low [tcl::mathfunc::min {*}$found]
  set high [tcl::mathfunc::max {*}$found]
  if {$high - $low > 0.01} {
    error [format "port timing: the %s uncertainty of clk reads %.3f to %.3f ps" $side $low $high]
  }
  return $low
}

set period [get_property [get_clocks clk] period]
set setup_uncertainty [clock_uncertainty max]
set hold_uncertainty [clock_uncertainty min]

# Mean clock arrival at each lane's flops
# Midway between the early and the late arrival of each flop, as the lane's own
# port budgets count it. SRAMs are left out there too.
set sums [dict create]
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    continue
  }
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "port timing: no clock arrival at [get_full_name $pin]"
  }
  if {![dict exists $sums $lane]} {
    dict set sums $lane 0.0
  }
  dict set sums $lane [expr {[dict get $sums $lane] + ($early + $late) / 2.0}]
  dict incr counts $lane
}

# Port groups
# scan_en is held by case analysis in both modes and carries no path.
set groups {
  {^(ld_valid|ld_data\[\d+\])$} ld
  {^ld_credit$} ld_credit
  {^(rs_valid|rs_data\[\d+\])$} rs
  {^rst_n$} rst_n
  {^scan_(in|out)\[\d+\]$} scan
}

set stream [open $output/ports.csv w]
puts $stream "# mode $mode corner $corner"
puts $stream "# netlists $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $stream "# parasitics $::env(TOP_SPEF) $::env(LANE_SPEF)"
puts $stream "lane,port,direction,group,pins,arrival_max,arrival_min,slack_max,slack_min,mean,period,setup_uncertainty,hold_uncertainty"

set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
foreach lane $lanes {
  if {![dict exists $counts $lane]} {
    error "port timing: no flop clock pin in $lane"
  }
  set mean [expr {[dict get $sums $lane] / [dict get $counts $lane]}]
  set ports 0
  set untimed 0

  foreach hierarchical [get_pins $lane/*] {
    set port [get_property $hierarchical name]
    if {$port in {clk scan_en}} {
      continue
    }
    set group ""
    foreach {pattern name} $groups {
      if {[regexp $pattern $port]} {
        set group $name
      }
    }
    if {$group eq ""} {
      error "port timing: $lane/$port is in no port group"
    }

    # Boundary pins
    # A hierarchical pin has no node of its own, so a port is timed at the leaf
    # pins on its net inside the lane: the loads of an input, the driver of an
    # output.
    set direction [get_property $hierarchical direction]
    if {$direction ni {input output}} {
      error "port timing: $lane/$port has direction $direction"
    }
    set boundary {}
    foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
      if {![$pin is_hierarchical] && [get_property $pin direction] eq $direction} {
        lappend boundary $pin
      }
    }
    if {[llength $boundary] == 0} {
      error "port timing: no leaf pin on $lane/$port"
    }

    set arrival_max {}
    set arrival_min {}
    set slack_max {}
    set slack_min {}
    foreach pin $boundary {
      foreach property {arrival_max_rise arrival_max_fall} {
        lappend arrival_max [get_property $pin $property]
      }
      foreach property {arrival_min_rise arrival_min_fall} {
        lappend arrival_min [get_property $pin $property]
      }
      lappend slack_max [get_property $pin slack_max]
      lappend slack_min [get_property $pin slack_min]
    }
    # A bit that no flop reads at the top has no path and no slack, and is
    # written as untimed.
    set fields [list [worst max $arrival_max] [worst min $arrival_min] [worst min $slack_max] [worst min $slack_min]]
    if {"untimed" in $fields} {
      incr untimed
    }
    puts $stream [join [list $lane $port $direction $group \
      [join [lmap pin $boundary {get_full_name $pin}] ";"] {*}$fields \
      [format %.3f $mean] [format %.3f $period] \
      [format %.3f $setup_uncertainty] [format %.3f $hold_uncertainty]] ","]
    incr ports
  }
  puts [format "%s: %d ports, %d of them untimed, mean clock arrival %.1f ps" $lane $ports $untimed $mean]
}
close $stream

puts [format "clk: period %.1f ps, setup uncertainty %.1f ps, hold uncertainty %.1f ps" \
  $period $setup_uncertainty $hold_uncertainty]
