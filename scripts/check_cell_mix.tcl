# Hold-buffer area and SLVT share of each level and of the whole block

source [file join [file dirname [info script]] pending.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
set hold_pattern $::env(HOLD_BUFFER_PATTERN)
set lanes 8

# Logic cells of one level
# Taps, fill and decap have no signal pins and count neither way. Macros and lanes are not cells.
proc survey {def_file} {
  read_def $def_file
  set figures [dict create cells 0 slvt 0 area 0.0 hold_area 0.0 hold 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[string match $::hold_pattern [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $figures
}

set lane [survey $::env(LANE_DEF)]
set top [survey $::env(TOP_DEF)]
set all [dict create]
foreach name {cells slvt area hold_area hold} {
  dict set all $name [expr {$lanes * [dict get $lane $name] + [dict get $top $name]}]
}

foreach {level figures} [list fvit_lane $lane fvit_top $top all $all] {
  dict with figures {
    if {$cells == 0} {
      check_result cell_mix/$level 0 "no logic cells found"
      continue
    }
    set hold_pct [expr {100.0 * $hold_area / $area}]
    set slvt_pct [expr {100.0 * $slvt / $cells}]
    check_result hold_buffer_area/$level [expr {$hold_pct < 7.0}] \
      [format "%.2f%% of %.0f um2 in %d hold buffers (under 7)" $hold_pct $area $hold]
    check_result slvt_share/$level [expr {$slvt_pct <= 35.0}] \
      [format "%.1f%% of %d cells (at most 35)" $slvt_pct $cells]
  }
}
check_finish cell_mix
