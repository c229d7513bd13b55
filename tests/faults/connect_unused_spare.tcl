# Connects an input of a spare that the fix did not use to a net that the fix changed
# tclsh tests/faults/connect_unused_spare.tcl DEF LIST [OUTPUT]
# LIST is the fix's list of used spares. The inverter inv0 of the first group
# with no listed spare takes its input from the first changed net that is no
# tie net, so that spare is connected but unlisted.

source [file join [file dirname [info script]] used_spares.tcl]
lassign $argv def_file list_file output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
lassign [read_list $list_file] spares nets

set used_groups [lsort -unique [lmap spare $spares {regsub {^(spare_\d+)_.*$} [lindex $spare 0] {\1}}]]
lassign [section $text COMPONENTS] start end
set groups [lsort -unique [regexp -all -inline {spare_\d+(?=_inv0 )} [string range $text $start $end]]]
set group ""
foreach candidate $groups {
  if {$candidate ni $used_groups} {
    set group $candidate
    break
  }
}
if {$group eq ""} {
  error "$def_file has no group without a listed spare"
}

set net ""
foreach candidate $nets {
  if {![string match spare_*_tie_* $candidate]} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "$list_file lists no changed signal net"
}

set old [net_of $text ${group}_inv0 A]
set text [move_pin $text ${group}_inv0 A $net]

write_text $target $text $in_place
puts "${group}_inv0/A on $net, off $old"
