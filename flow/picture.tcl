# Layout picture of a checkpoint
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_def $::env(DEF_FILE)

# The grid and its pins are taken out of this session's copy, so that cells
# and macros show; the offscreen drawing has no display controls.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 1200 $::env(IMAGE_FILE)
