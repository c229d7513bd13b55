# Technology, cells and macros at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Hardened lane at the top
if {[info exists ::env(LANE_VIEWS)]} {
  read_lef $::env(LANE_VIEWS)/fvit_lane.lef
  read_liberty $::env(LANE_VIEWS)/fvit_lane_$corner.lib
}
