# Setup slack of a placed level at the slow corner, held to signoff/pending (LEVEL, DEF_FILE and SDC_FILE)

set level $::env(LEVEL)

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Hold is left out: clocks are still ideal here, and hold is repaired after the tree is built.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -format end

# Pending row
# A known miss stands in signoff/pending as "placed_setup/LEVEL  figure and reason".
set pending ""
set file [open [file join [file dirname [info script]] .. signoff pending]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)} $line -> key] && $key eq "placed_setup/$level"} {
    set pending $line
  }
}
close $file

puts [format "worst setup slack of %s at placement: %.1f ps" $level $slack]
if {$slack < 0 && $pending eq ""} {
  puts "FAIL negative slack that signoff/pending does not list"
  exit 1
}
if {$slack >= 0 && $pending ne ""} {
  puts "FAIL signoff/pending lists a miss that is met now: $pending"
  exit 1
}
puts [expr {$slack < 0 ? "PASS listed in signoff/pending" : "PASS"}]
