# Writes the ir check of a lane and a top sign-off report with given drops
# tclsh tests/faults/ir_reports.tcl OUTPUT_DIR LANE_VDD LANE_VSS TOP_VDD TOP_VSS
# Drops are in percent of the supply. The reports go where the combined drop
# check looks for them, OUTPUT_DIR/signoff/LEVEL/report.json, and hold only
# what it reads.

source [file join [file dirname [info script]] common.tcl]
lassign $argv output lane_vdd lane_vss top_vdd top_vss

foreach {level limit vdd vss} [list fvit_lane 1 $lane_vdd $lane_vss fvit_top 2 $top_vdd $top_vss] {
  set items {}
  set status pass
  foreach {rail drop} [list VDD $vdd VSS $vss] {
    set verdict [expr {$drop <= $limit ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
      set status fail
    }
    lappend items "      {\"name\": \"drop/$rail\", \"status\": \"$verdict\", \"text\": \"$drop % (at most $limit)\"}"
  }
  set report "{\n  \"name\": \"$level\",\n  \"checks\": {\n    \"ir\": {\"status\": \"$status\", \"items\": \[\n[join $items ",\n"]\n    \]}\n  }\n}\n"
  write_text $output/signoff/$level/report.json $report
}
puts "reports written under $output/signoff"
