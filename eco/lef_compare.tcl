# Compares two abstracts of one block and writes each difference to a short report
# tclsh eco/lef_compare.tcl RELEASED_LEF NEW_LEF REPORT
# Exits 1 when the abstracts differ anywhere but in their header.

lassign $argv released_lef new_lef report_file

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
        if {[lindex $words 0] eq "PIN"} {
          set pin [lindex $words 1]
          set section pin
          dict set abstract pins $pin {}
        } elseif {[lindex $words 0] eq "OBS"} {
          set section obs
        } elseif {[lindex $words 0] ne "END"} {
          dict set abstract macro [lindex $words 0] [join [lrange $words 1 end]]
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
  return $abstract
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
    set was [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set now [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$was eq $now} {
      continue
    }
    if {[llength $was] != [llength $now]} {
      lappend notes "$layer [llength $was] shapes became [llength $now]"
      continue
    }
    set differ {}
    foreach before $was after $now {
      if {$before ne $after} {
        lappend differ "[string trimright $before { ;}] became [string trimright $after { ;}]"
      }
    }
    lappend notes "$layer [lindex $differ 0][expr {[llength $differ] > 1 ? ", [llength $differ] shapes in all" : ""}]"
  }
  return $notes
}

set old [read_abstract $released_lef]
set new [read_abstract $new_lef]
set changes {}

# Macro statements
foreach key [lsort -unique [concat [dict keys [dict get $old macro]] [dict keys [dict get $new macro]]]] {
  set was [expr {[dict exists $old macro $key] ? [dict get $old macro $key] : "absent"}]
  set now [expr {[dict exists $new macro $key] ? [dict get $new macro $key] : "absent"}]
  if {$was ne $now} {
    lappend changes "$key: $was became $now"
  }
}
if {[dict get $old name] ne [dict get $new name]} {
  lappend changes "MACRO: [dict get $old name] became [dict get $new name]"
}

# Pins
set old_pins [dict get $old pins]
set new_pins [dict get $new pins]
set changed_pins 0
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]]] {
  if {![dict exists $new_pins $pin]} {
    lappend changes "PIN $pin: removed"
  } elseif {![dict exists $old_pins $pin]} {
    lappend changes "PIN $pin: added"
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
      lappend notes "statements reordered"
    }
    lappend changes "PIN $pin: [join $notes {; }]"
  }
}

# Obstructions
set obstruction_notes [shape_change [dict get $old obs] [dict get $new obs]]
foreach note $obstruction_notes {
  lappend changes "OBS $note"
}

# Report
set stream [open $report_file w]
puts $stream "Abstract of [dict get $new name], release 1.1 against release 1.0"
puts $stream "Release 1.0: $released_lef"
puts $stream "Release 1.1: $new_lef"
puts $stream ""
regexp {^(\S+) BY (\S+)} [dict get $new macro SIZE] -> width height
puts $stream "Size: $width by $height um"
puts $stream "Pins: [dict size $old_pins] in release 1.0 and [dict size $new_pins] in release 1.1, $changed_pins changed"
puts $stream "Obstructions: [dict size [shapes [dict get $old obs]]] layers in release 1.0, [dict size [shapes [dict get $new obs]]] in release 1.1"
if {[dict get $old header] eq [dict get $new header]} {
  puts $stream "Header: the same"
} else {
  puts $stream "Header: differs, which is not counted as a change"
}
puts $stream ""
if {[llength $changes] == 0} {
  puts $stream "No change: every pin, shape, obstruction and macro statement is the same."
} else {
  puts $stream "[llength $changes] changes:"
  foreach change $changes {
    puts $stream "  $change"
  }
}
close $stream

puts "lef_compare: [expr {[llength $changes] ? "[llength $changes] changes" : "no change"}], see $report_file"
exit [expr {[llength $changes] > 0}]
