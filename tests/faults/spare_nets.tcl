# Net and component edits of a DEF for the spare faults

source [file join [file dirname [info script]] common.tcl]

# Indices of a section's first and last characters, from its header line to its END line
proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    error "no $name section"
  }
  return [list $start $end]
}

# Statement that holds an index, as the indices of its first and last characters
proc statement_at {text at} {
  set start [expr {[string last "\n    - " $text $at] + 1}]
  set end [expr {[string first ";\n" $text $at]}]
  return [list $start $end]
}

# A net statement as its head (indent and name), its connections and its tail from the first + or ;
proc parse_net {statement} {
  regexp -indices {^\s*-\s+\S+} $statement head
  set after [expr {[lindex $head 1] + 1}]
  set tail [string length $statement]
  foreach mark {+ ;} {
    set at [string first $mark $statement $after]
    if {$at >= 0 && $at < $tail} {
      set tail $at
    }
  }
  set connections {}
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [string range $statement $after [expr {$tail - 1}]]] {
    lappend connections [list $inst $pin]
  }
  return [list [string range $statement 0 [lindex $head 1]] $connections [string range $statement $tail end]]
}

proc net_text {head connections tail} {
  return "$head [join [lmap connection $connections {format "( %s %s )" {*}$connection}] " "] $tail"
}

# Text with edits {start end replacement} made, in one pass
proc apply_edits {text edits} {
  set result ""
  set at 0
  foreach edit [lsort -integer -index 0 $edits] {
    lassign $edit start end replacement
    if {$start < $at} {
      error "overlapping edits at $start"
    }
    append result [string range $text $at [expr {$start - 1}]] $replacement
    set at [expr {$end + 1}]
  }
  append result [string range $text $at end]
  return $result
}

# Section header with its count changed by a step
proc recount {text name step} {
  if {![regexp -indices "\n$name (\\d+) ;" $text line count]} {
    error "no $name count"
  }
  set value [expr {[string range $text {*}$count] + $step}]
  return [string replace $text {*}$count $value]
}

# Takes a flop off its scan chain: the net into SI goes on to what QN drove,
# and the flop keeps SI and QN without a net. The net that holds a port is
# the one that stays, since the PINS section names it.
proc unchain {text flop} {
  lassign [section $text NETS] nets_start nets_end
  set ends {}
  foreach pin {SI QN} {
    set at [string first "( [def_name $flop] $pin )" $text $nets_start]
    if {$at < 0 || $at > $nets_end} {
      error "no net on $flop $pin"
    }
    lappend ends [statement_at $text $at]
  }
  lassign $ends into out
  if {$into eq $out} {
    error "$flop drives its own scan input"
  }
  lassign [parse_net [string range $text {*}$into]] into_head into_connections into_tail
  lassign [parse_net [string range $text {*}$out]] out_head out_connections out_tail
  set into_connections [lsearch -all -inline -not -exact $into_connections [list [def_name $flop] SI]]
  set out_connections [lsearch -all -inline -not -exact $out_connections [list [def_name $flop] QN]]
  if {[lsearch -index 0 $out_connections PIN] < 0} {
    set kept [list {*}$into [net_text $into_head [concat $into_connections $out_connections] $into_tail]]
    set dropped $out
  } elseif {[lsearch -index 0 $into_connections PIN] < 0} {
    set kept [list {*}$out [net_text $out_head [concat $into_connections $out_connections] $out_tail]]
    set dropped $into
  } else {
    error "$flop is the only flop of its chain"
  }
  set text [apply_edits $text [list $kept [list [lindex $dropped 0] [expr {[lindex $dropped 1] + 1}] ""]]]
  return [recount $text NETS -1]
}

# Leaves out every connection to instances whose names start with a prefix,
# and every net left without a connection
proc disconnect {text prefix} {
  lassign [section $text NETS] nets_start nets_end
  set edits {}
  set removed 0
  set at $nets_start
  while {[set at [string first "( $prefix" $text $at]] >= 0 && $at < $nets_end} {
    lassign [statement_at $text $at] start end
    lassign [parse_net [string range $text $start $end]] head connections tail
    set kept [lsearch -all -inline -not -glob -index 0 $connections $prefix*]
    if {[llength $kept] == 0} {
      lappend edits [list $start [expr {$end + 1}] ""]
      incr removed
    } else {
      lappend edits [list $start $end [net_text $head $kept $tail]]
    }
    set at [expr {$end + 1}]
  }
  set text [apply_edits $text $edits]
  return [list [recount $text NETS -$removed] [llength $edits] $removed]
}

# Leaves out the components whose names start with a prefix
proc remove_components {text prefix} {
  lassign [section $text COMPONENTS] start end
  set edits {}
  set at $start
  while {[set at [string first "\n    - $prefix" $text $at]] >= 0 && $at < $end} {
    set last [string first ";\n" $text $at]
    lappend edits [list [expr {$at + 1}] [expr {$last + 1}] ""]
    set at $last
  }
  set text [apply_edits $text $edits]
  return [list [recount $text COMPONENTS -[llength $edits]] [llength $edits]]
}
