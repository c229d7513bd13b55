# Moves or turns one lane of the top's placed DEF
# tclsh tests/faults/place_lane.tcl DEF LANE SHIFT_UM ORIENTATION [OUTPUT]

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file lane shift orientation output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  error "$def_file has no UNITS line"
}

# The lane's component line, shifted east by SHIFT_UM and given the new orientation
set pattern "(\n *- $lane fvit_lane \\+ (?:FIXED|PLACED) \\( )(-?\\d+) (-?\\d+)( \\) )(\[NSEWF\]+)( ;)"
if {![regexp $pattern $text -> head x y middle old tail]} {
  error "$def_file places no lane $lane"
}
set x [expr {$x + round($shift * $units)}]
regsub $pattern $text "\\1$x \\3\\4$orientation\\6" text

write_text $target $text $in_place
puts "$lane at x [expr {double($x) / $units}] um, $old to $orientation"
