# Sizes every hold buffer of a DEF up to one master
# tclsh tests/faults/size_hold_buffers.tcl DEF MASTER [OUTPUT]
# Hold buffers are the instances that timing repair names hold1, hold2 and so on.

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file master output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
  error "$def_file has no COMPONENTS section"
}
set components [string range $text $start $end]
set count [regsub -all -line {^( *- hold\d+ )\S+} $components "\\1$master" components]
if {$count == 0} {
  error "$def_file has no hold buffer"
}
set text [string replace $text $start $end $components]

write_text $target $text $in_place
puts "$count hold buffers now $master"
