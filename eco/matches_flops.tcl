# Flops that the MATCHES change adds, looked up in the ECO's scan netlist or among the flat clock arrivals
# tclsh eco/matches_flops.tcl RELEASED_SYNTH ECO_SYNTH scan NETLIST
# tclsh eco/matches_flops.tcl RELEASED_SYNTH ECO_SYNTH clock ARRIVALS

source [file join [file dirname [info script]] .. scripts pending.tcl]
lassign $argv released_synth eco_synth kind input
if {$kind ni {scan clock}} {
  error "usage: tclsh eco/matches_flops.tcl RELEASED_SYNTH ECO_SYNTH scan|clock FILE"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Flop instances of a netlist: name, cell and pin connections
proc netlist_flops {path} {
  set flops [dict create]
  set statements [regexp -all -inline {(?:^|\n)\s*((?:SDF|DFF)\w*)\s+\\?(\S+)\s*\(([^;]*)\);} [read_text $path]]
  foreach {statement cell name body} $statements {
    set pins [dict create]
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $net]
    }
    dict set flops $name [list $cell $pins]
  }
  return $flops
}

proc first_problems {problems} {
  if {[llength $problems] == 0} {
    return ""
  }
  return ", [join [lrange $problems 0 2] {, }][expr {[llength $problems] > 3 ? " ..." : ""}]"
}

if {[catch {
  set released [netlist_flops $released_synth]
  set added {}
  foreach name [lsort -dictionary [dict keys [netlist_flops $eco_synth]]] {
    if {![dict exists $released $name]} {
      lappend added $name
    }
  }
  if {$kind eq "scan"} {
    set placed [netlist_flops $input]
  } else {
    set arrivals [split [string trim [read_text $input]] "\n"]
  }
} message]} {
  check_result added_flops/$kind 0 $message
  check_finish added_flops
}
if {[llength $added] == 0} {
  check_result added_flops/$kind 0 "the patched top's synthesis adds no flop to the released one"
  check_finish added_flops
}

if {$kind eq "scan"} {

  # Each added flop is a scan flop with its scan input and output connected
  set problems {}
  foreach name $added {
    if {![dict exists $placed $name]} {
      lappend problems "$name missing"
      continue
    }
    lassign [dict get $placed $name] cell pins
    if {![regexp {^SDF[HL]x} $cell]} {
      lappend problems "$name is $cell"
      continue
    }
    set output [expr {[dict exists $pins QN] ? "QN" : "Q"}]
    if {![dict exists $pins SI] || [dict get $pins SI] eq ""} {
      lappend problems "$name has no scan input"
    } elseif {![dict exists $pins $output] || [dict get $pins $output] eq ""} {
      lappend problems "$name drives nothing"
    }
  }
  check_result added_flops/scan [expr {[llength $problems] == 0}] \
    [format "%d of %d added flops are scan flops with both scan pins connected%s" \
      [expr {[llength $added] - [llength $problems]}] [llength $added] [first_problems $problems]]

} else {

  # Each added flop's clock pin is measured, on clk
  set clocks [dict create]
  foreach line $arrivals {
    if {[regexp {^(\S+) \S+ (\S+) (.+)/CLK$} $line -> clock arrival pin]} {
      dict set clocks $pin [list $clock $arrival]
    }
  }
  set problems {}
  set latest 0.0
  foreach name $added {
    if {![dict exists $clocks $name]} {
      lappend problems "$name not measured"
      continue
    }
    lassign [dict get $clocks $name] clock arrival
    if {$clock ne "clk"} {
      lappend problems "$name on $clock"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  check_result added_flops/clock [expr {[llength $problems] == 0}] \
    [format "%d of %d added flops measured on clk, the latest at %.1f ps%s" \
      [expr {[llength $added] - [llength $problems]}] [llength $added] $latest [first_problems $problems]]
}
check_finish added_flops
