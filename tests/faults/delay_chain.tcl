# Puts a chain of delay cells in front of one instance pin of a netlist
# tclsh tests/faults/delay_chain.tcl NETLIST INSTANCE PIN CELL COUNT [OUTPUT]
# PIN is a port of the instance (clk) or one bit of a bus port (ld_data[17]).
# The cell has input A and output Y.

source [file join [file dirname [info script]] common.tcl]
lassign $argv netlist instance pin cell count output
lassign [output_of $netlist $output] target in_place

set text [read_text $netlist]
lassign [instance_statement $text $instance] start end
set statement [string range $text $start $end]

# Net on the pin, and the statement with the chain's last net in its place
if {[regexp {^(\w+)\[(\d+)\]$} $pin -> port bit]} {
  if {![regexp "\\.$port\\(\\{(\[^\}\]*)\\}\\)" $statement connection bits]} {
    error "$instance has no bus on $port"
  }
  set bits [lmap net [split $bits ","] {string trim $net}]
  set index [expr {[llength $bits] - 1 - $bit}]
  set net [lindex $bits $index]
  set bits [lreplace $bits $index $index fault_delay_$count]
  set statement [string map [list $connection ".$port\({[join $bits ",\n    "]}\)"] $statement]
} else {
  if {![regexp "\\.$pin\\((\[^()\]*)\\)" $statement connection net]} {
    error "$instance has no pin $pin"
  }
  set net [string trim $net]
  set statement [string map [list $connection ".$pin\(fault_delay_$count\)"] $statement]
}
if {$net eq ""} {
  error "$instance $pin is not connected"
}

# The chain, declared at the end of the module
set chain {}
for {set k 1} {$k <= $count} {incr k} {
  set from [expr {$k == 1 ? $net : "fault_delay_[expr {$k - 1}]"}]
  append chain " wire fault_delay_$k;\n"
  append chain " $cell fault_delay_cell_$k (.A($from),\n    .Y(fault_delay_$k));\n"
}
set text [string replace $text $start $end $statement]
set close [string last "endmodule" $text]
set text [string replace $text $close [expr {$close + 8}] "${chain}endmodule"]

write_text $target $text $in_place
puts "$count $cell in front of $instance $pin, after net $net"
