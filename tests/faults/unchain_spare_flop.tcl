# Takes one spare flop of a DEF off its scan chain, which closes around it and stays whole
# tclsh tests/faults/unchain_spare_flop.tcl DEF FLOP [OUTPUT]

source [file join [file dirname [info script]] spare_nets.tcl]
lassign $argv def_file flop output
lassign [output_of $def_file $output] target in_place

set text [unchain [read_text $def_file] $flop]

write_text $target $text $in_place
puts "$flop off its chain, SI and QN without a net"
