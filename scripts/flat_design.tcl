# The top with its eight lanes as netlists and parasitics, at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# Timing views only
# With no LEF read the design links from Liberty and keeps its hierarchy, so
# each lane's parasitics can be read under its instance path.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fvit_top

# Parasitics
# They are read ahead of the constraints, because the SDC picks its port
# reference as the register nearest the mean clock arrival, and on
# unextracted wires that register was 1.3 ps off the one that the
# extracted design gives.
read_spef $::env(TOP_SPEF)
set lanes [get_cells u_lane*]
if {[llength $lanes] != 8} {
  error "flat design: [llength $lanes] lanes linked, not 8"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
report_parasitic_annotation

# Constraints
# Before the clock tree the SDC keeps ideal clocks, and after it propagated ones.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)

# The top's SDC has no SRAM of its own, so the lanes' 10% derate on the
# typical-only SRAM views is repeated here for the flat design.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
