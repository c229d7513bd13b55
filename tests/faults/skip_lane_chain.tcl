# Leaves one lane chain out of the top's scan stitching in its placed DEF
# tclsh tests/faults/skip_lane_chain.tcl DEF LANE BIT [OUTPUT]
# The top segment that fed the lane's scan_in goes straight on to whatever the
# lane's scan_out drove, and the lane's chain hangs loose at both ends.

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file lane bit output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
set scan_in "( $lane scan_in\[$bit\] )"
set scan_out "( $lane scan_out\[$bit\] )"

# Net statement that holds a connection, as the indices of its first and last characters
proc net_holding {text connection} {
  set at [string first $connection $text [string first "\nNETS " $text]]
  if {$at < 0} {
    error "no net holds $connection"
  }
  set start [expr {[string last "\n    - " $text $at] + 1}]
  set end [expr {[string first " ;\n" $text $at] + 1}]
  return [list $start $end]
}

lassign [net_holding $text $scan_out] out_start out_end
set out_net [string range $text $out_start $out_end]
set sinks [regexp -all -inline {\( [^()]+ \)} [string map [list $scan_out ""] [regsub {\+.*$} $out_net ""]]]
regexp {^ *- (\S+)} $out_net -> out_name
set text [string replace $text $out_start $out_end "    - $out_name $scan_out + USE SIGNAL ;"]

lassign [net_holding $text $scan_in] in_start in_end
set in_net [string range $text $in_start $in_end]
set in_net [string map [list " $scan_in" " [join $sinks " "]"] $in_net]
set text [string replace $text $in_start $in_end $in_net]

write_text $target $text $in_place
puts "$lane chain $bit skipped: [llength $sinks] sinks moved from $out_name"
