# Results of the project's own checks, held to the rows of signoff/pending

set pending_rows [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
set stream [open $pending_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^([^#\s:]+)\s+(.*)$} $line -> key reason]} {
    dict set pending_rows $key $reason
  }
}
close $stream
set check_counts [dict create passed 0 open 0 failed 0]

# A miss that signoff/pending lists is open, not failed. A listed key that now
# passes fails too, so that the row is taken out.
proc check_result {key ok text} {
  set listed [dict exists $::pending_rows $key]
  if {$ok && !$listed} {
    set verdict PASS
    dict incr ::check_counts passed
  } elseif {$ok} {
    set verdict FAIL
    set text "$text; met, but signoff/pending still lists it"
    dict incr ::check_counts failed
  } elseif {$listed} {
    set verdict OPEN
    set text "$text; listed in signoff/pending"
    dict incr ::check_counts open
  } else {
    set verdict FAIL
    dict incr ::check_counts failed
  }
  puts "$verdict $key: $text"
}

proc check_finish {name} {
  dict with ::check_counts {
    puts "$name: $open open"
    puts "$name: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed + $open == 0}]
  }
}
