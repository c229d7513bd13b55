# Cuts a scan chain in two at one flop of a placed DEF: its scan input is left unconnected
# tclsh tests/faults/cut_chain.tcl DEF FLOP [OUTPUT]

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file flop output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
set connection " ( [def_name $flop] SI )"
set at [string first $connection $text [string first "\nNETS " $text]]
if {$at < 0} {
  error "$def_file: no net reaches the scan input of $flop"
}
set text [string replace $text $at [expr {$at + [string length $connection] - 1}]]

write_text $target $text $in_place
puts "scan input of $flop cut"
