# Scan stitching by location
# SDFH has only QN, so a chain inverts at every flop, and the shift test
# must allow for it.
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 5.4]

proc serpentine {flops {downward 0}} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::band_height}]
    if {$downward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc by_x {flops} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} [$port getName]]]
    $port connect $net
  }
  return $net
}

# The RTL ties scan_out low; the tie cell and its net give way to the chain.
proc drive_scan_out {port net} {
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    foreach pin [$old_net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && [string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    } else {
      error "scan stitch: [$port getName] also drives logic"
    }
  }
  $port connect $net
}

proc stitch {net flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan stitch: $chains chains, [llength $flops] flops"
}

if {$::env(DESIGN) eq "fvit_lane"} {

  # Lane chains
  # Both scan ports are on the spine edge, so each chain takes one half of
  # the lane by x and runs down its west side and back up its east side.
  set flops [by_x $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$middle - 1}]] 1] [serpentine [lrange $part $middle end]]]
    set net [stitch [port_net [$block findBTerm "scan_in\[$chain\]"]] $order]
    drive_scan_out [$block findBTerm "scan_out\[$chain\]"] $net
    puts "scan stitch: chain $chain has [llength $order] flops"
  }

} else {

  # Top chains
  # Chain 2k+j runs from scan_in through a segment of top flops into lane k
  # chain j, whose scan_out leaves on the top's scan_out. The RTL wires
  # scan_in straight to the lane; the segment is put in between, ending at
  # the lane's pin. Segments are slices by x, given to the lanes by x.
  set targets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net [$block findBTerm "scan_in\[$chain\]"]]
    set lane_pin ""
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set lane_pin $pin
      }
    }
    if {$lane_pin eq ""} {
      error "scan stitch: scan_in\[$chain\] reaches no lane"
    }
    lassign [$lane_pin getAvgXY] found x y
    lappend targets [list $x $chain $lane_pin $net]
  }

  # Divided-clock registers
  # In shift the divider gate is open, but the AXI registers are clocked
  # about 170 ps before the other top registers and the lanes. Each segment
  # takes its AXI registers first, so that a chain crosses from the early
  # branch to the late one once, and hold repair mends one link a chain
  # instead of one at every crossing.
  set divided_net ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clock_div* [$inst getName]]} {
      set divided_net [[$inst findITerm GCLK] getNet]
    }
  }
  if {$divided_net eq ""} {
    error "scan stitch: no divider gate"
  }

  set flops [by_x $flops]
  set count [llength $flops]
  set slice 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target x chain lane_pin port_net
    set part [lrange $flops [expr {$slice * $count / $chains}] [expr {($slice + 1) * $count / $chains - 1}]]
    incr slice
    set early {}
    set late {}
    foreach inst $part {
      if {[[$inst findITerm CLK] getNet] eq $divided_net} {
        lappend early $inst
      } else {
        lappend late $inst
      }
    }
    set order [serpentine $late]
    lassign [[lindex $order 0] getLocation] first_x first_y
    lassign [[lindex $order end] getLocation] last_x last_y
    lassign [$lane_pin getAvgXY] found pin_x pin_y
    if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
      set order [lreverse $order]
    }
    if {[llength $early] > 0} {
      set early [serpentine $early]
      lassign [[lindex $order 0] getLocation] first_x first_y
      lassign [[lindex $early 0] getLocation] early_x early_y
      lassign [[lindex $early end] getLocation] early_end_x early_end_y
      if {abs($early_x - $first_x) + abs($early_y - $first_y) < abs($early_end_x - $first_x) + abs($early_end_y - $first_y)} {
        set early [lreverse $early]
      }
      set order [concat $early $order]
    }

    $lane_pin disconnect
    set net [stitch $port_net $order]
    $lane_pin connect $net

    set lane [$lane_pin getInst]
    set lane_out [$lane findITerm [string map {scan_in scan_out} [[$lane_pin getMTerm] getName]]]
    set out_net [$lane_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "[$lane getName]_[string map {[ _ ] {}} [[$lane_out getMTerm] getName]]"]
      $lane_out connect $out_net
    }
    drive_scan_out [$block findBTerm "scan_out\[$chain\]"] $out_net
    puts "scan stitch: chain $chain has [llength $order] top flops ([llength $early] on the divided clock), then [$lane getName]"
  }
}
