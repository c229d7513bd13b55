# Technology, cells and macros at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# CORNERS names several corners for one session (setup at SS, hold at FF
# from the clock tree on); the first of them is the main one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]}]
set corner [lindex $corners 0]
set corner_libraries [dict create]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {file corner} {
  dict lappend ::corner_libraries $corner $file
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach lib_corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_corner_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*]] 0] $lib_corner
    }
  }
  # The fakeram views are typical only and serve every corner
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_corner_liberty $platform/lib/NLDM/$macro.lib $lib_corner
  }
}

# Hardened lane at the top
if {[info exists ::env(LANE_VIEWS)]} {
  read_lef $::env(LANE_VIEWS)/fvit_lane.lef
  foreach lib_corner $corners {
    read_corner_liberty $::env(LANE_VIEWS)/fvit_lane_$lib_corner.lib $lib_corner
  }
}
