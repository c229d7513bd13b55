# Takes every LVT and SLVT cell of a routed database back to RVT
# Run by the router with DB_FILE, and OUTPUT unless the database is damaged in place.
# The RVT twins have the same footprint and pins, so the routing still lands on them.

source [file join [file dirname [info script]] common.tcl]
set db_file $::env(DB_FILE)
lassign [output_of $db_file [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : ""}]] target in_place
if {$in_place && [file normalize $target] ne [file join [pwd] $target]} {
  error "$target lies in a linked folder; damage a copy instead"
}

read_db $db_file
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> cell vt]} {
    continue
  }

  # Spare gates are held, and their low-threshold NAND2 and NOR2 are
  # meant to stay so
  if {[$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster ${cell}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    error "$name has no RVT twin"
  }
  $inst swapMaster $twin
  incr swapped
}

file mkdir [file dirname $target]
write_db $target.part
file rename -force $target.part $target
puts "$swapped cells moved to RVT"
