# Gives one net of a lane's placed DEF a route that climbs from M6 to M7
# tclsh tests/faults/m7_route.tcl DEF NET [OUTPUT]

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file net output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
  error "$def_file has no rectangular DIEAREA"
}

# Across the upper part of the die on M6, then down it on M7
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set west [expr {$x0 + $width * 35 / 100}]
set east [expr {$x0 + $width * 52 / 100}]
set north [expr {$y0 + $height * 87 / 100}]
set south [expr {$y0 + $height * 70 / 100}]
set route "\n      + ROUTED M6 ( $west $north ) ( $east $north ) VIA67 ( $east $south )"

set header "\n    - [def_name $net] "
set at [string first $header $text [string first "\nNETS " $text]]
if {$at < 0} {
  error "$def_file has no net $net"
}
set end [string first " ;\n" $text $at]
set text [string replace $text $end $end "$route "]

write_text $target $text $in_place
puts "$net routed on M6 and M7 from [expr {$west / 1000.0}],[expr {$north / 1000.0}] um"
