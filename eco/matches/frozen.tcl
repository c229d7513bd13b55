# Frozen table of the MATCHES ECO: tclsh eco/matches/frozen.tcl CELL_LIST TOML
# The ECO stage lists what it added and removed; sign-off reads the table
# from the checkout, so the result is committed.
lassign $argv cell_list toml

set removed {}
set registers {}
set leaves {}
set stream [open $cell_list]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  set name [string map {\\ {}} $name]
  switch $kind {
    removed {lappend removed $name}
    register {lappend registers $name}
    leaf {lappend leaves $name}
  }
}
close $stream
if {[llength $registers] == 0 || [llength $leaves] == 0} {
  error "frozen: $cell_list names no added register or leaf buffer"
}

proc quoted {names} {
  return [join [lmap name [lsort $names] {format {  "%s",} $name}] "\n"]
}

set stream [open $toml w]
puts $stream "# Frozen table of the MATCHES ECO, written by make matches-frozen from the ECO stage's cell list"
puts $stream {[frozen]}
puts $stream {start = "build/fvit_top/final.def"}
puts $stream {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $stream {reason = "release 1.1 adds the MATCHES counter to the routed top of release 1.0; only the replaced cones lose cells, and only the new flops and their leaf buffers join the clock tree"}
puts $stream "except = \["
puts $stream "  # Removed: released gates and buffers of the read data and read response cones, which the patched cones replace"
puts $stream [quoted $removed]
puts $stream "  # Added flops: the MATCHES count and its registered match pulse, new sinks of the register block's clock branch"
puts $stream [quoted $registers]
puts $stream "  # Added leaf buffers: 33 new sinks on one leaf would exceed the fanout limit of 32"
puts $stream [quoted $leaves]
puts $stream "\]"
close $stream
puts "frozen: [llength $removed] removed, [llength $registers] registers, [llength $leaves] leaf buffers"
