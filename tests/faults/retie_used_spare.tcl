# Puts one pin of a used spare back on its group's tie net, as if the fix had left it there
# tclsh tests/faults/retie_used_spare.tcl DEF LIST [OUTPUT]
# LIST is the fix's list of used spares. The first listed data input that the
# list puts on a signal net goes back to the tie net that it had when
# released, so the DEF no longer matches the list.

source [file join [file dirname [info script]] used_spares.tcl]
lassign $argv def_file list_file output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
lassign [read_list $list_file] spares

set found ""
foreach spare $spares {
  lassign $spare inst master pins
  if {![regexp {^(spare_\d+)_(.+)$} $inst -> group cell]} {
    continue
  }
  foreach {pin net} $pins {
    if {$pin in {CLK SE SI QN Y} || $net eq "-" || [string match spare_*_tie_* $net]} {
      continue
    }
    set found [list $inst $group $cell $pin $net]
    break
  }
  if {$found ne ""} {
    break
  }
}
if {$found eq ""} {
  error "$list_file lists no spare input on a signal net"
}
lassign $found inst group cell pin net

# Tie net as released
# The NAND2s and the OAI22 are tied high, every other input low.
set tie [expr {[regexp {^(nand2|oai22)} $cell] ? [list ${group}_tiehi H] : [list ${group}_tielo L]}]
set tie_net [net_of $text {*}$tie]
if {$tie_net eq ""} {
  error "$def_file: [join $tie /] drives no net"
}
set text [move_pin $text $inst $pin $tie_net]

write_text $target $text $in_place
puts "$inst/$pin back on $tie_net, off $net"
