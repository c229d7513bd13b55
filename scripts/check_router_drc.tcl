# Router DRC violations of a routed level, held to signoff/pending
# tclsh scripts/check_router_drc.tcl LEVEL RESULTS_DIR

source [file join [file dirname [info script]] pending.tcl]
lassign $argv level results

# Violations of one report, as a dict of type to its count, layers and first place
# A report has three lines a violation: its type, the nets or cells that it
# involves, and its box and layer. Any other line but a blank one raises an
# error, since the violations could then not be counted.
proc read_report {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set coordinate {\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\)}
  set types [dict create]
  set type ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^violation type: (.+)$} $line -> name]} {
      if {$type ne ""} {
        error "line $number: the violation before has no box"
      }
      set type [regsub -all {\s+} [string trim $name] _]
      set sources ""
      if {![dict exists $types $type]} {
        dict set types $type [dict create count 0 layers {} first ""]
      }
    } elseif {$type ne "" && [regexp {^\s+srcs:\s*(.*)$} $line -> sources]} {
      continue
    } elseif {$type ne "" && [regexp "^\\s+bbox = $coordinate - $coordinate on Layer (\\S+)\$" $line -> x y - - layer]} {
      set figures [dict get $types $type]
      dict incr figures count
      dict set figures layers [lsort -unique [concat [dict get $figures layers] $layer]]
      if {[dict get $figures first] eq ""} {
        dict set figures first [string trim "($x, $y) um, $sources"]
      }
      dict set types $type $figures
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "line $number cannot be read: '[string range $line 0 79]'"
    }
  }
  if {$type ne ""} {
    error "the last violation has no box"
  }
  return $types
}

# Reports of detailed routing, the ECO's reroute and the final check-only pass
# The ECO stage reroutes only when its timing repair runs, and otherwise
# writes no report. A missing ECO report therefore passes only where the
# stage's log shows the repair skipped, with its "eco: before" line and no
# "eco: after" line.
set eco_log [file join $results logs 7_eco.log]
set eco_skipped 0
if {[file readable $eco_log]} {
  set stream [open $eco_log]
  set text [read $stream]
  close $stream
  set eco_skipped [expr {[regexp -line {^eco: before} $text] && ![regexp -line {^eco: after} $text]}]
}

set seen [dict create]
foreach {stage report} {route 6_route_drc.rpt eco 7_eco_drc.rpt final final_drc.rpt} {
  set key router_drc/$level/$stage
  set path [file join $results $report]
  if {![file readable $path]} {
    if {$stage eq "eco" && $eco_skipped} {
      check_result $key 1 "the ECO stage made no detailed route"
    } else {
      check_result $key 0 "no report $path"
    }
    continue
  }
  if {[catch {read_report $path} types]} {
    check_result $key 0 "$path: $types"
    continue
  }
  if {[dict size $types] == 0} {
    check_result $key 1 "0 violations in $report"
    continue
  }
  dict for {type figures} $types {
    dict set seen $key/$type 1
    check_result $key/$type 0 [format "%d on %s in %s, first at %s" \
      [dict get $figures count] [join [dict get $figures layers] ", "] $report [dict get $figures first]]
  }
}

# A pending row of a type that no longer occurs must be taken out
foreach key [dict keys $pending_rows router_drc/$level/*/*] {
  if {![dict exists $seen $key]} {
    check_result $key 1 "no such violation"
  }
}
check_finish router_drc/$level
