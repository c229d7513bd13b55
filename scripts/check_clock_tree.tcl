# Insertion delay and skew of the built clock tree, measured flat at the slow corner

source [file join [file dirname [info script]] pending.tcl]
source [file join [file dirname [info script]] flat_design.tcl]
set output $::env(OUTPUT_DIR)
file mkdir $output

# Tree present
# Without a tree the clock port drives every register directly and the
# arrivals below would be wire delays only.
set root_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {!$::clock_tree_built || $root_loads > 64} {
  check_result clock_tree 0 "no clock tree: clock_tree_built is $::clock_tree_built and clk drives $root_loads pins"
  check_finish clock_tree
}

# Late arrival at every register and SRAM clock pin, derates included
set caps [dict create clk 650.0 clk_axi 450.0]
set arrivals [dict create]
set stream [open $output/arrivals.txt w]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    check_result clock_tree/[get_full_name $pin] 0 "clocked by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock/$level $arrival
  puts $stream "$clock $level $arrival $name"
}
close $stream

# Insertion delay of each clock, top and lanes together
dict for {clock cap} $caps {
  set values {}
  dict for {key found} $arrivals {
    if {[string match $clock/* $key]} {
      lappend values {*}$found
    }
  }
  if {[llength $values] == 0} {
    check_result insertion_delay/$clock 0 "no register clock pin found"
    continue
  }
  set latest [tcl::mathfunc::max {*}$values]
  check_result insertion_delay/$clock [expr {$latest <= $cap}] \
    [format "%.1f ps at the latest of %d clock pins (at most %.0f)" $latest [llength $values] $cap]
}

# Lane clock pins
# The lane's clock port has no node of its own in the flat design, so its
# arrival is taken at the first cells inside the lane.
foreach lane [lsort -dictionary [lmap cell [get_cells u_lane*] {get_full_name $cell}]] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"] {
    if {![$pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    check_result insertion_delay/$lane 0 "nothing on the lane's clock pin"
    continue
  }
  set arrival [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  check_result insertion_delay/$lane [expr {$arrival <= 650.0}] [format "%.1f ps at the lane's clock pin (at most 650)" $arrival]
}

# Skew within each lane, and across the lanes and the top
set all {}
dict for {key values} $arrivals {
  lassign [split $key /] clock level
  if {$clock ne "clk"} {
    continue
  }
  lappend all {*}$values
  if {$level eq "top"} {
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  check_result skew/$level [expr {$skew <= 60.0}] [format "%.1f ps over %d clock pins (at most 60)" $skew [llength $values]]
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
check_result skew/all [expr {$skew <= 120.0}] [format "%.1f ps over %d clock pins of clk (at most 120)" $skew [llength $all]]

report_clock_latency > $output/latency.rpt
check_finish clock_tree
