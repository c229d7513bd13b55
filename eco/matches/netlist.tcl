# Connectivity of the patched top's synthesized netlist, one instance a line,
# for the ECO, which runs in a session that holds the released database.
set flow_dir flow
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design fvit_top

set block [ord::get_db_block]
set stream [open $::env(OUTPUT) w]
foreach port [$block getBTerms] {
  puts $stream [list port [$port getName] [$port getIoType] [[$port getNet] getName]]
}
foreach inst [$block getInsts] {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$pin isSpecial] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$pin getMTerm] getName] [$net getName]
    }
  }
  puts $stream [list inst [$inst getName] [[$inst getMaster] getName] $pins]
}
close $stream
puts "netlist: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
