# Constraints of both modes
# The functional mode is timed at every corner of the session. Scan shift
# adds a scene at FF for hold repair, because its ports have no minimum
# input delay and its paths are not the functional ones.
read_sdc -mode func $::env(SDC_FILE)
if {[info exists ::env(SHIFT_SDC_FILE)] && [dict exists $corner_libraries FF]} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {![info exists ::shift_scene]} {
    set ::shift_scene [define_scene shift_FF -mode shift -liberty [dict get $corner_libraries FF]]
  }
}
