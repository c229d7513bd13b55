# Compares a block's abstract with that of an earlier release
# tclsh eco/lef_compare.tcl EARLIER_LEF LATER_LEF REPORT EARLIER_NAME LATER_NAME
# Exits 1 on a change of pins, pin order, pin shapes or outline. Other changes are only listed.

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh eco/lef_compare.tcl EARLIER_LEF LATER_LEF REPORT EARLIER_NAME LATER_NAME"
  exit 2
}
lassign $argv earlier_lef later_lef report_file earlier_name later_name

# Header, macro statements, pins and obstructions of a LEF
proc read_abstract {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set abstract [dict create header {} macro {} pins {} obs {}]
  set section header
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    switch -- $section {
      header {
        if {[lindex $words 0] eq "MACRO"} {
          set section macro
          dict set abstract name [lindex $words 1]
        } else {
          dict lappend abstract header [join $words]
        }
      }
      macro {
        switch -- [lindex $words 0] {
          PIN {
            set pin [lindex $words 1]
            set section pin
            dict set abstract pins $pin {}
          }
          OBS {
            set section obs
          }
          MACRO {
            error "$path holds more than one MACRO"
          }
          END {
            if {[lindex $words 1] eq [dict get $abstract name]} {
              dict set abstract closed 1
            }
          }
          default {
            dict set abstract macro [lindex $words 0] [string trimright [join [lrange $words 1 end]] { ;}]
          }
        }
      }
      pin {
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
          set section macro
        } else {
          dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list [join $words]]]
        }
      }
      obs {
        if {$words eq "END"} {
          set section macro
        } else {
          dict lappend abstract obs [join $words]
        }
      }
    }
  }
  if {![dict exists $abstract name]} {
    error "$path holds no MACRO"
  }
  if {$section ne "macro" || ![dict exists $abstract closed]} {
    error "$path ends before the end of its MACRO"
  }
  if {![regexp {^(\S+) BY (\S+)$} [statement $abstract SIZE] -> width height]
      || ![string is double -strict $width] || ![string is double -strict $height]} {
    error "$path has no readable SIZE"
  }
  dict set abstract width $width
  dict set abstract height $height
  return $abstract
}

proc statement {abstract key} {
  if {[dict exists $abstract macro $key]} {
    return [dict get $abstract macro $key]
  }
  return absent
}

# Statements of a pin or of the obstructions, by layer
proc shapes {statements} {
  set layer ""
  set found [dict create]
  foreach statement $statements {
    if {[regexp {^LAYER (\S+)} $statement -> layer]} {
      dict set found $layer {}
    } elseif {[string match "RECT *" $statement] || [string match "POLYGON *" $statement]} {
      dict lappend found $layer $statement
    }
  }
  return $found
}

proc shape_change {old new} {
  set before [shapes $old]
  set after [shapes $new]
  set notes {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $after $layer]} {
      lappend notes "no longer on $layer"
      continue
    }
    if {![dict exists $before $layer]} {
      lappend notes "now also on $layer"
      continue
    }
    set was [dict get $before $layer]
    set now [dict get $after $layer]
    if {$was eq $now} {
      continue
    }
    if {[llength $was] != [llength $now]} {
      lappend notes "$layer [llength $was] shapes became [llength $now]"
      continue
    }
    set differ {}
    foreach shape_was $was shape_now $now {
      if {$shape_was ne $shape_now} {
        lappend differ "[string trimright $shape_was { ;}] became [string trimright $shape_now { ;}]"
      }
    }
    lappend notes "$layer [lindex $differ 0][expr {[llength $differ] > 1 ? ", [llength $differ] shapes in all" : ""}]"
  }
  return $notes
}

# Edge of a pin and its place along that edge, from the first shape that
# touches the outline. Supply pins and pins inside the outline have no edge.
proc pin_place {abstract statements} {
  if {[lsearch -glob $statements "USE POWER*"] >= 0 || [lsearch -glob $statements "USE GROUND*"] >= 0} {
    return {}
  }
  set width [dict get $abstract width]
  set height [dict get $abstract height]
  foreach statement $statements {
    if {![regexp {^(RECT|POLYGON) (.*)$} $statement -> kind values]} {
      continue
    }
    set numbers [lsearch -all -inline -regexp [regexp -all -inline {\S+} $values] {^-?[0-9.]+$}]
    if {[string match "MASK *" $values]} {
      set numbers [lrange $numbers 1 end]
    }
    set xs {}
    set ys {}
    foreach {x y} $numbers {
      lappend xs $x
      lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    if {abs($top - $height) < 1e-6} {
      return [list north $left]
    } elseif {abs($bottom) < 1e-6} {
      return [list south $left]
    } elseif {abs($left) < 1e-6} {
      return [list west $bottom]
    } elseif {abs($right - $width) < 1e-6} {
      return [list east $bottom]
    }
  }
  return {}
}

# Pins of each edge in order, west to east or south to north
proc edge_order {abstract} {
  set places [dict create north {} south {} west {} east {}]
  dict for {pin statements} [dict get $abstract pins] {
    set place [pin_place $abstract $statements]
    if {[llength $place] == 2} {
      dict lappend places [lindex $place 0] [list $pin [lindex $place 1]]
    }
  }
  set order [dict create]
  dict for {edge pins} $places {
    dict set order $edge [lmap entry [lsort -real -index 1 [lsort -dictionary -index 0 $pins]] {lindex $entry 0}]
  }
  return $order
}

set old [read_abstract $earlier_lef]
set new [read_abstract $later_lef]
set failures {}
set others {}

# Outline and name
foreach key {SIZE ORIGIN} {
  set was [statement $old $key]
  set now [statement $new $key]
  if {$was ne $now} {
    lappend failures "$key: $was became $now"
  }
}
if {[dict get $old name] ne [dict get $new name]} {
  lappend failures "MACRO: [dict get $old name] became [dict get $new name]"
}

# Other macro statements
foreach key [lsort -unique [concat [dict keys [dict get $old macro]] [dict keys [dict get $new macro]]]] {
  if {$key in {SIZE ORIGIN}} {
    continue
  }
  set was [statement $old $key]
  set now [statement $new $key]
  if {$was ne $now} {
    lappend others "$key: $was became $now"
  }
}

# Pins
set old_pins [dict get $old pins]
set new_pins [dict get $new pins]
set changed_pins 0
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]]] {
  if {![dict exists $new_pins $pin]} {
    lappend failures "PIN $pin: removed"
  } elseif {![dict exists $old_pins $pin]} {
    lappend failures "PIN $pin: added"
  } elseif {[dict get $old_pins $pin] ne [dict get $new_pins $pin]} {
    incr changed_pins
    set was [dict get $old_pins $pin]
    set now [dict get $new_pins $pin]
    set notes {}
    foreach key {DIRECTION USE} {
      set before [lsearch -inline -glob $was "$key *"]
      set after [lsearch -inline -glob $now "$key *"]
      if {$before ne $after} {
        lappend notes "$before became $after"
      }
    }
    lappend notes {*}[shape_change $was $now]
    if {[llength $notes] == 0} {
      lappend notes "statements changed or reordered"
    }
    lappend failures "PIN $pin: [join $notes {; }]"
  }
}

# Pin order along each edge
set old_order [edge_order $old]
set new_order [edge_order $new]
set order_notes {}
foreach edge {north east south west} {
  set was [dict get $old_order $edge]
  set now [dict get $new_order $edge]
  if {[llength $was] > 0 || [llength $now] > 0} {
    lappend order_notes "$edge [llength $was] and [llength $now]"
  }
  if {$was eq $now} {
    continue
  }
  set position 0
  foreach before $was after $now {
    if {$before ne $after} {
      break
    }
    incr position
  }
  if {[llength $was] != [llength $now]} {
    lappend failures "ORDER $edge edge: [llength $was] pins became [llength $now]"
  } else {
    lappend failures "ORDER $edge edge: from place [expr {$position + 1}], [lindex $now $position] where $earlier_name has [lindex $was $position]"
  }
}

# Obstructions
foreach note [shape_change [dict get $old obs] [dict get $new obs]] {
  lappend others "OBS $note"
}

# Header
foreach line [dict get $old header] {
  if {$line ni [dict get $new header]} {
    lappend others "HEADER: $line, only in $earlier_name"
  }
}
foreach line [dict get $new header] {
  if {$line ni [dict get $old header]} {
    lappend others "HEADER: $line, only in $later_name"
  }
}

# Report
proc changes {count} {
  return [expr {$count == 1 ? "1 change" : "$count changes"}]
}

set stream [open $report_file w]
puts $stream "Abstract of [dict get $new name], $later_name against $earlier_name"
puts $stream "$earlier_name: $earlier_lef"
puts $stream "$later_name: $later_lef"
puts $stream ""
puts $stream "Outline: [dict get $old width] by [dict get $old height] um in $earlier_name, [dict get $new width] by [dict get $new height] um in $later_name"
puts $stream "Pins: [dict size $old_pins] in $earlier_name and [dict size $new_pins] in $later_name, $changed_pins changed"
puts $stream "Pins on each edge ($earlier_name and $later_name): [join $order_notes {, }]"
puts $stream "Obstructions: [dict size [shapes [dict get $old obs]]] layers in $earlier_name, [dict size [shapes [dict get $new obs]]] in $later_name"
puts $stream ""
if {[llength $failures] == 0} {
  puts $stream "Pins, pin order, pin shapes and outline: the same."
} else {
  puts $stream "[changes [llength $failures]] to pins, pin order, pin shapes or outline, which must not change:"
  foreach change $failures {
    puts $stream "  $change"
  }
}
if {[llength $others] == 0} {
  puts $stream "Other statements: the same."
} else {
  puts $stream "Other [changes [llength $others]]:"
  foreach change $others {
    puts $stream "  $change"
  }
}
close $stream

puts "lef_compare: [changes [llength $failures]] to pins, pin order or outline, [llength $others] other, see $report_file"
exit [expr {[llength $failures] > 0}]
