# Static IR drop of a lane and the top added per rail, against the specification's 3%
# tclsh scripts/check_ir_levels.tcl LANE_REPORT TOP_REPORT

package require json
source [file join [file dirname [info script]] pending.tcl]
lassign $argv lane_report top_report

# Drop of each rail, in percent of the supply, from a sign-off report
proc rail_drops {report_file} {
  set stream [open $report_file]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report checks ir items]} {
    error "$report_file has no ir check"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(.+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([0-9.eE+-]+) %} $text -> percent]} {
      error "$report_file: cannot read the drop of $rail from '$text'"
    }
    dict set drops $rail $percent
  }
  if {[dict size $drops] == 0} {
    error "$report_file: the ir check measured no rail ([dict get $report checks ir status])"
  }
  return $drops
}

if {[catch {set lane [rail_drops $lane_report]; set top [rail_drops $top_report]} message]} {
  check_result ir_levels 0 $message
  check_finish ir_levels
}

# The top's figure is its worst drop anywhere, which is at least its drop at a
# lane's supply pins, so the sum errs on the safe side.
foreach rail [lsort -unique [concat [dict keys $lane] [dict keys $top]]] {
  if {![dict exists $lane $rail] || ![dict exists $top $rail]} {
    check_result ir_levels/$rail 0 "measured at one level only"
    continue
  }
  set lane_drop [dict get $lane $rail]
  set top_drop [dict get $top $rail]
  set total [expr {$lane_drop + $top_drop}]
  check_result ir_levels/$rail [expr {$total <= 3.0}] \
    [format "lane %.3g%% plus top %.3g%% is %.3g%% (at most 3)" $lane_drop $top_drop $total]
}
check_finish ir_levels
