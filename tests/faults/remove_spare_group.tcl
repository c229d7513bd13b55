# Takes one spare group out of a DEF: its cells, their connections and its tie nets
# tclsh tests/faults/remove_spare_group.tcl DEF GROUP [OUTPUT]
# GROUP is the group's name, such as spare_05. Its flops leave their chains
# first, and each chain closes around them, so only the group is missing.

source [file join [file dirname [info script]] spare_nets.tcl]
lassign $argv def_file group output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
foreach flop [list ${group}_flop0 ${group}_flop1] {
  set text [unchain $text $flop]
}
lassign [disconnect $text ${group}_] text nets removed
lassign [remove_components $text ${group}_] text cells
if {$cells == 0} {
  error "$def_file has no cell of $group"
}

write_text $target $text $in_place
puts "$group taken out: $cells cells, $nets nets changed, $removed of them removed"
