# Hold of the input ports at SS
# Every input on clk is timed from the register at the mean clock arrival
# with a fixed minimum delay, while the spread from that register to the
# capture flops grows at the slow corner. SS therefore binds these paths, and
# the hold repair at FF never aims at them. The ECO holds them to a margin at
# SS in both modes, with delay buffers at their capture pins.
source $flow_dir/clock_delays.tcl
set input_hold_scenes {func SS shift shift_SS}

# The margin is 5 ps as sign-off and flat timing read it. Their extraction
# reads these paths 2 to 3 ps faster than the router's, so the router aims
# 3 ps further.
set input_hold_margin 8.0

# Scan shift at SS
# The scene must exist before the parasitics are extracted, or it is timed
# without wires.
if {![info exists ::shift_ss_scene]} {
  set ::shift_ss_scene [define_scene shift_SS -mode shift -liberty [dict get $corner_libraries SS]]
}

# Flat reference
# Flat timing of both levels takes the mean over the lanes' registers too,
# which are clocked earlier than the top's, so the top's input paths read
# less hold there than in the top alone. At the top, each mode's slacks are
# shifted by the flat reference less the top's own, each taken as the mean
# early arrival at SS. A lane's registers count at its clk pin's arrival
# plus the lane's own mean insertion, which its view step writes for a few
# transitions at the pin. The router reads the trunk to the lanes about 6 ps
# faster than flat timing does, so the shift comes out a little too large,
# which errs on the safe side. A lane times its inputs from its own
# registers and has no shift.
if {$level eq "fvit_top"} {
  set stream [open $::env(LANE_VIEWS)/fvit_lane_insertion_SS.txt]
  set lane_insertion [read $stream]
  close $stream
}

proc input_hold_offsets {} {
  set offsets {}
  dict for {mode scene} $::input_hold_scenes {
    if {$::level ne "fvit_top"} {
      dict set offsets $mode 0.0
      continue
    }
    set_mode $mode
    set total 0.0
    set count 0
    foreach pin [reference_registers] {
      set arrival [clock_arrival $pin $scene]
      if {[llength $arrival]} {
        set total [expr {$total + [lindex $arrival 0]}]
        incr count
      }
    }
    set own [expr {$total / $count}]

    set lane_registers [dict get $::lane_insertion registers]
    set table [dict get $::lane_insertion insertion]
    set rows [lsort -real [dict keys $table]]
    foreach pin [get_pins u_lane*/clk] {
      # A pin's slew property is the worst over every scene, which is SS's.
      # The insertion is taken linearly between the two nearest rows.
      set transition [get_property $pin slew_max_rise]
      set index 1
      while {$index < [llength $rows] - 1 && [lindex $rows $index] < $transition} {
        incr index
      }
      set below [lindex $rows $index-1]
      set above [lindex $rows $index]
      set low [lindex [dict get $table $below] 0]
      set high [lindex [dict get $table $above] 0]
      set insertion [expr {$low + ($high - $low) * ($transition - $below) / ($above - $below)}]
      set total [expr {$total + $lane_registers * ([lindex [clock_arrival $pin $scene] 0] + $insertion)}]
      incr count $lane_registers
    }
    set flat [expr {$total / $count}]
    puts [format "input hold: %s at SS, reference %.1f ps alone, %.1f ps flat" $mode $own $flat]
    dict set offsets $mode [expr {$flat - $own}]
  }
  set_mode func
  return $offsets
}

# Capture pins under a margin
# Paths from the inputs on clk, to the given pins or to any, each mode's
# slack shifted by its offset. Each pin comes with its worst slack over the
# modes.
proc input_hold_ends {offsets margin {pins {}}} {
  set ends {}
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  dict for {mode scene} $::input_hold_scenes {
    set_mode $mode
    set offset [dict get $offsets $mode]
    foreach end [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] {*}$to \
                   -slack_max [expr {$margin - $offset}] -group_path_count 10000 -endpoint_path_count 4] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq "" || [get_name $clock] ne "clk"} {
        continue
      }
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [expr {[get_property $end slack] + $offset}]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $pin]
      }
    }
  }
  set_mode func
  return $ends
}

# Worst shifted slack, for the log
proc input_hold_worst {offsets} {
  set slacks [lmap {name entry} [input_hold_ends $offsets 1000.0] {lindex $entry 0}]
  return [tcl::mathfunc::min 1000.0 {*}$slacks]
}
