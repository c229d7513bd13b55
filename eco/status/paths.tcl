# Paths that the STATUS.result_waiting fix made, timed flat, one mode and corner a session
# The pins come from the fix's list (ECO_LIST): every input of a used spare
# and every released pin that the fix moved, wherever the fix put it on a
# signal net. Pins left on a tie net carry no path.

source [file join [file dirname [info script]] .. .. scripts pending.tcl]
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]
set mode $::env(MODE)
set output $::env(OUTPUT_DIR)
set list_file $::env(ECO_LIST)
file mkdir $output

# The fix's list
# Its names are the database's, with DEF's escapes, and the timer's have none.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set stream [open $list_file]
set lines [split [read $stream] "\n"]
close $stream
set changed {}
set candidates {}
set number 0
foreach line $lines {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    spare {
      foreach field [lrange $fields 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $field -> pin net]} {
          error "status paths: $list_file line $number: $field is not PIN=NET"
        }
        lappend candidates [list [plain [lindex $fields 1]] $pin [plain $net]]
      }
    }
    moved {
      if {[llength $fields] != 5} {
        error "status paths: $list_file line $number is not 'moved INSTANCE PIN OLD_NET NEW_NET'"
      }
      lappend candidates [list [plain [lindex $fields 1]] [lindex $fields 2] [plain [lindex $fields 4]]]
    }
    net {
      if {[llength $fields] != 2} {
        error "status paths: $list_file line $number is not 'net NET'"
      }
      lappend changed [plain [lindex $fields 1]]
    }
    default {
      error "status paths: $list_file line $number is not read: $line"
    }
  }
}

# Pins on changed signal nets
set pins {}
foreach candidate $candidates {
  lassign $candidate inst pin_name net
  if {$net eq "-" || $net ni $changed} {
    continue
  }
  set pin [get_pins -quiet $inst/$pin_name]
  if {[llength $pin] != 1} {
    error "status paths: $inst/$pin_name of the list is not in $::env(TOP_NETLIST)"
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set timer_net [get_nets -of_objects $pin]
  if {[get_full_name $timer_net] ne $net} {
    error "status paths: $inst/$pin_name is on [get_full_name $timer_net] in $::env(TOP_NETLIST), the list says $net"
  }
  set tied 0
  foreach driver [get_pins -quiet -of_objects $timer_net -filter "direction == output"] {
    if {[string match TIE* [get_property [$driver instance] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "status paths: $list_file puts no pin on a changed signal net"
}

# Worst setup and hold path through each pin
set report [open $output/status_paths.rpt w]
puts $report "STATUS.result_waiting paths, flat, mode $mode, corner $corner"
puts $report "List: $list_file"
puts $report "Netlists: $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $report "Parasitics: $::env(TOP_SPEF) $::env(LANE_SPEF)\n"
puts $report [format "%-28s %-26s %-5s %9s  %-44s %s" pin net check slack startpoint endpoint]
set csv [open $output/status_paths.csv w]
puts $csv "mode,corner,pin,net,check,slack,startpoint,endpoint,launch_clock,capture_clock"
file delete -force $output/status_paths_full.rpt

set missing {}
set worst [dict create setup {} hold {}]
foreach pin $pins {
  set pin_name [get_full_name $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pin -path_delay $side -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend missing "$check through $pin_name"
      puts $report [format "%-28s %-26s %-5s %9s" $pin_name $net $check "no path"]
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set clocks [lmap property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      expr {$clock eq "" ? "none" : [get_name $clock]}
    }]
    puts $report [format "%-28s %-26s %-5s %9.1f  %-44s %s" $pin_name $net $check $slack $start $finish]
    puts $csv [join [list $mode $corner $pin_name $net $check [format %.1f $slack] $start $finish {*}$clocks] ","]
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $pin_name]
    }
    report_checks -through $pin -path_delay $side -fields {slew cap fanout} >> $output/status_paths_full.rpt
  }
}
close $report
close $csv

set notes {}
foreach check {setup hold} {
  if {[dict get $worst $check] ne ""} {
    lassign [dict get $worst $check] slack pin_name
    lappend notes [format "worst %s %.1f ps through %s" $check $slack $pin_name]
  }
}
if {[llength $missing]} {
  lappend notes "no constrained path for [join $missing {, }]"
}
set met [expr {[llength $missing] == 0}]
foreach check {setup hold} {
  if {[dict get $worst $check] ne "" && [lindex [dict get $worst $check] 0] < 0} {
    set met 0
  }
}
check_result status_paths/$mode/$corner $met "[llength $pins] pins, [join $notes {; }]"
check_finish status_paths/$mode/$corner
