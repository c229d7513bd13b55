# Draws a lane's floorplan DEF shorter: the die, its rows and its north-edge pins
# tclsh tests/faults/shrink_outline.tcl DEF FRACTION [OUTPUT]

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file fraction output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text outline x0 y0 x1 y1]} {
  error "$def_file has no rectangular DIEAREA"
}
set row_height 270
set rows [regexp -all -inline -line {^ROW \S+ \S+ -?\d+ -?\d+ .*$} $text]
if {[llength $rows] == 0} {
  error "$def_file has no rows"
}

# New height in whole rows, the same margin above the rows as below them
set height [expr {round(($y1 - $y0) * $fraction / $row_height) * $row_height}]
set top [expr {$y0 + $height}]
set margin [expr {[tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]] - $y0}]
set text [string map [list $outline "\nDIEAREA ( $x0 $y0 ) ( $x1 $top ) ;"] $text]
set kept 0
foreach row $rows {
  if {[lindex $row 4] + $row_height > $top - $margin} {
    set text [string map [list "$row\n" ""] $text]
  } else {
    incr kept
  }
}

# Pins on the old north edge move down with it
set shift [expr {$y1 - $top}]
set pins [regexp -all -inline {\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) N ;} $text]
foreach pin [lsort -unique $pins] {
  regexp {\( (-?\d+) (-?\d+) \)} $pin -> x y
  if {$y > $top} {
    set text [string map [list $pin [string map [list "( $x $y )" "( $x [expr {$y - $shift}] )"] $pin]] $text]
  }
}

write_text $target $text $in_place
puts "die [expr {$height / 1000.0}] um high, $kept of [llength $rows] rows kept"
