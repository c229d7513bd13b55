# Netlist views of a routed level
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)

read_db $results/final.odb
set block [ord::get_db_block]

# Supply pins
# The chip's LVS needs every cell and lane on VDD and VSS. Fill and tap cells
# hold no devices in the kit's netlists, so they are left out of the view.
set unconnected {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "netlist views: [llength $unconnected] supply pins off VDD and VSS, first [lrange $unconnected 0 9]"
}

set views $results/views
file mkdir $views
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views/${level}_pwr.v
