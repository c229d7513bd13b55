# Clocks some flops of a netlist from another net
# tclsh tests/faults/reclock.tcl NETLIST PATTERN NET [OUTPUT]
# PATTERN is a glob over instance names, such as g_link[6].u_link.ld_data*.

source [file join [file dirname [info script]] common.tcl]
lassign $argv netlist pattern net output
lassign [output_of $netlist $output] target in_place

set text [read_text $netlist]
set moved 0
set statements {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*\S+\s+\\?(\S+)\s*\(} $statement -> name] && [string match $pattern $name]
      && [regsub {\.CLK\([^()]*\)} $statement ".CLK($net)" statement]} {
    incr moved
  }
  lappend statements $statement
}
if {$moved == 0} {
  error "$netlist has no clocked instance like $pattern"
}
set text [join $statements ";"]

write_text $target $text $in_place
puts "$moved flops clocked from $net"
