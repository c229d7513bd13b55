# Per-lane port budgets from the flat port timing: tclsh scripts/port_budgets.tcl PORT_TIMING_DIR OUTPUT_DIR

lassign $argv source_dir output_dir
set columns {lane port direction group pins arrival_max arrival_min slack_max slack_min mean period setup_uncertainty hold_uncertainty}

# Lane's own plan
# The figures that the lane's constraints give the top's side of every link:
# the longest delay, and the shortest into an input and out of an output.
set plan {
  func {max 658.0 min_input 20.0 min_output 0.0}
  shift {max 2000.0 min_input 20.0 min_output 0.0}
}

proc read_ports {file} {
  if {![file exists $file]} {
    error "port budgets: $file is missing"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set sources {}
  set rows {}
  set header 0
  foreach line $lines {
    if {[regexp {^# (netlists|parasitics) (.+)$} $line -> kind files]} {
      dict set sources $kind $files
      continue
    }
    if {[string match "# *" $line]} {
      continue
    }
    if {!$header} {
      if {[split $line ,] ne $::columns} {
        error "port budgets: $file starts with an unknown header: $line"
      }
      set header 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != [llength $::columns]} {
      error "port budgets: unparsed line in $file: $line"
    }
    set row [dict create]
    foreach name $::columns value $fields {
      if {$name ni {lane port direction group pins} && $value ne "untimed" && ![string is double -strict $value]} {
        error "port budgets: unparsed value $name = '$value' in $file: $line"
      }
      dict set row $name $value
    }
    dict set rows [dict get $row lane]/[dict get $row port] $row
  }
  if {[dict size $rows] == 0} {
    error "port budgets: no port in $file"
  }
  foreach kind {netlists parasitics} {
    if {![dict exists $sources $kind]} {
      error "port budgets: $file does not name its $kind"
    }
  }
  list $sources $rows
}

proc timed {args} {
  expr {"untimed" ni $args}
}

proc ps {value} {
  expr {$value eq "untimed" ? $value : [format %.1f $value]}
}

# Budgets of every port
# Setup comes from the slow corner and hold from the fast one. Each figure
# counts from the mean clock arrival at the lane's flops. For an input the
# top's side is measured and the lane's side is what the slack leaves of the
# rest of the period, and for an output the other way round.
set budgets [dict create]
foreach mode {func shift} {
  lassign [read_ports [file join $source_dir ${mode}_SS ports.csv]] slow_sources($mode) slow
  lassign [read_ports [file join $source_dir ${mode}_FF ports.csv]] fast_sources($mode) fast
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    error "port budgets: the $mode ports at SS and FF differ"
  }
  set mode_plan [dict get $plan $mode]

  dict for {key row} $slow {
    set fast_row [dict get $fast $key]
    dict with row {}
    set usable [expr {$period - $setup_uncertainty}]
    set result [dict create lane $lane port $port direction $direction group $group]

    if {![timed $arrival_max $slack_max]} {
      dict set result setup {top untimed lane untimed slack untimed budget untimed margin untimed}
    } elseif {$direction eq "input"} {
      set top [expr {$arrival_max - $mean}]
      set budget [expr {$usable - $top}]
      dict set result setup [list top $top lane [expr {$budget - $slack_max}] slack $slack_max budget $budget \
        margin [expr {[dict get $mode_plan max] - $top}]]
    } else {
      set side [expr {$arrival_max - $mean}]
      set budget [expr {$side + $slack_max}]
      set top [expr {$usable - $budget}]
      dict set result setup [list top $top lane $side slack $slack_max budget $budget \
        margin [expr {[dict get $mode_plan max] - $top}]]
    }

    set arrival_min [dict get $fast_row arrival_min]
    set slack_min [dict get $fast_row slack_min]
    set mean [dict get $fast_row mean]
    set hold_uncertainty [dict get $fast_row hold_uncertainty]
    if {![timed $arrival_min $slack_min]} {
      dict set result hold {top untimed lane untimed slack untimed margin untimed}
    } elseif {$direction eq "input"} {
      set top [expr {$arrival_min - $mean}]
      dict set result hold [list top $top lane [expr {$slack_min + $hold_uncertainty - $top}] slack $slack_min \
        margin [expr {$top - [dict get $mode_plan min_input]}]]
    } else {
      set side [expr {$arrival_min - $mean}]
      set top [expr {$slack_min + $hold_uncertainty - $side}]
      dict set result hold [list top $top lane $side slack $slack_min \
        margin [expr {$top - [dict get $mode_plan min_output]}]]
    }
    dict set budgets $mode $key $result
  }
}

file mkdir $output_dir

# Every port
set stream [open [file join $output_dir budgets.csv] w]
puts $stream "lane,port,direction,group,mode,setup_top,setup_lane,setup_slack,budget,budget_margin,hold_top,hold_lane,hold_slack,hold_margin"
foreach mode {func shift} {
  foreach key [lsort -dictionary [dict keys [dict get $budgets $mode]]] {
    set result [dict get $budgets $mode $key]
    set setup [dict get $result setup]
    set hold [dict get $result hold]
    puts $stream [join [list {*}[dict values [dict filter $result key lane port direction group]] $mode \
      [ps [dict get $setup top]] [ps [dict get $setup lane]] [ps [dict get $setup slack]] \
      [ps [dict get $setup budget]] [ps [dict get $setup margin]] \
      [ps [dict get $hold top]] [ps [dict get $hold lane]] [ps [dict get $hold slack]] [ps [dict get $hold margin]]] ","]
  }
}
close $stream

# One SDC per lane and mode
# The files replace the port delays of the lane's own constraints and keep
# their reference, the lane's mean clock arrival. A bit that no flop reads at
# the top has no measured figure and keeps the lane's own.
set labels {ld "Load bus" ld_credit "Credit return" rs "Result bus" rst_n "Lane reset" scan "Scan chains"}
set lanes [lsort -dictionary -unique [lmap key [dict keys [dict get $budgets func]] {lindex [split $key /] 0}]]
foreach lane $lanes {
  foreach mode {func shift} {
    set name [expr {$mode eq "func" ? "$lane.sdc" : "$lane.$mode.sdc"}]
    set stream [open [file join $output_dir $name] w]
    puts $stream "# Generated by scripts/port_budgets.tcl (make budgets) from flat timing, setup at SS and hold at FF"
    puts $stream "# Netlists: [dict get $slow_sources($mode) netlists]"
    puts $stream "# Parasitics: [dict get $slow_sources($mode) parasitics] [dict get $fast_sources($mode) parasitics]"
    puts $stream "# Delays outside $lane in mode $mode, from the mean clock arrival at its flops (ps)"
    puts $stream ""
    puts $stream "source /opt/signoff/sdc.tcl"
    puts $stream "set outside \[at_mean_arrival clk\]"
    set untimed {}
    dict for {group label} $labels {
      set lines {}
      foreach key [lsort -dictionary [dict keys [dict get $budgets $mode] $lane/*]] {
        set result [dict get $budgets $mode $key]
        if {[dict get $result group] ne $group} {
          continue
        }
        set port [dict get $result port]
        set command [expr {[dict get $result direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        set max [dict get $result setup top]
        set min [dict get $result hold top]
        if {![timed $max $min]} {
          lappend untimed $result
          continue
        }
        lappend lines [format "%s {*}\$outside -max %.1f \[get_ports {%s}\]" $command $max $port]
        lappend lines [format "%s {*}\$outside -min %.1f \[get_ports {%s}\]" $command $min $port]
      }
      if {[llength $lines]} {
        puts $stream "\n# $label"
        puts $stream [join $lines "\n"]
      }
    }
    if {[llength $untimed]} {
      puts $stream "\n# Not read at the top"
      set mode_plan [dict get $plan $mode]
      foreach result $untimed {
        set input [expr {[dict get $result direction] eq "input"}]
        set command [expr {$input ? "set_input_delay" : "set_output_delay"}]
        set min [dict get $mode_plan [expr {$input ? "min_input" : "min_output"}]]
        puts $stream [format "%s {*}\$outside -max %.1f \[get_ports {%s}\]" $command [dict get $mode_plan max] [dict get $result port]]
        puts $stream [format "%s {*}\$outside -min %.1f \[get_ports {%s}\]" $command $min [dict get $result port]]
      }
    }
    close $stream
  }
}

# Summary by lane and port group
# Each row shows the port with the least slack in the group, setup and hold
# apart, with its own figures.
proc critical {results check} {
  set timed {}
  foreach result $results {
    if {[dict get $result $check slack] ne "untimed"} {
      lappend timed [list [dict get $result $check slack] $result]
    }
  }
  if {[llength $timed] == 0} {
    return {}
  }
  lindex [lsort -real -index 0 $timed] 0 1
}

set stream [open [file join $output_dir budgets.rpt] w]
puts $stream "Per-lane port budgets, setup at SS and hold at FF"
puts $stream "Netlists: [dict get $slow_sources(func) netlists]"
puts $stream "Parasitics: [dict get $slow_sources(func) parasitics] [dict get $fast_sources(func) parasitics]"
puts $stream ""
puts $stream "Figures in ps from the mean clock arrival at the lane's flops. Top and lane are the two"
puts $stream "sides of a link, budget is what the top's side leaves the lane, and plan compares the top's"
puts $stream "side with the lane's own constraints:"
dict for {mode figures} $plan {
  puts $stream [format "  %s: %.0f longest, %.0f shortest into an input, %.0f shortest out of an output" $mode \
    [dict get $figures max] [dict get $figures min_input] [dict get $figures min_output]]
}
foreach mode {func shift} {
  dict for {group label} $labels {
    puts $stream "\n$label ($group), mode $mode"
    puts $stream [format "%-8s | %-12s %7s %7s %7s %7s %7s | %-12s %7s %7s %7s %7s | %s" lane setup top lane slack budget plan \
      hold top lane slack plan untimed]
    set worst_setup {}
    set worst_hold {}
    foreach lane $lanes {
      set results {}
      set untimed 0
      foreach key [dict keys [dict get $budgets $mode] $lane/*] {
        set result [dict get $budgets $mode $key]
        if {[dict get $result group] eq $group} {
          lappend results $result
          if {"untimed" in [list [dict get $result setup top] [dict get $result hold top]]} {
            incr untimed
          }
        }
      }
      set setup [critical $results setup]
      set hold [critical $results hold]
      if {$setup eq "" || $hold eq ""} {
        error "port budgets: no timed port in group $group of $lane, mode $mode"
      }
      puts $stream [format "%-8s | %-12s %7.1f %7.1f %7.1f %7.1f %+7.1f | %-12s %7.1f %7.1f %7.1f %+7.1f | %d of %d" $lane \
        [dict get $setup port] {*}[lmap field {top lane slack budget margin} {dict get $setup setup $field}] \
        [dict get $hold port] {*}[lmap field {top lane slack margin} {dict get $hold hold $field}] \
        $untimed [llength $results]]
      lappend worst_setup [list [dict get $setup setup slack] "$lane [dict get $setup port]"]
      lappend worst_hold [list [dict get $hold hold slack] "$lane [dict get $hold port]"]
    }
    lassign [lindex [lsort -real -index 0 $worst_setup] 0] slack where
    puts $stream [format "worst setup: %s, %.1f ps" $where $slack]
    lassign [lindex [lsort -real -index 0 $worst_hold] 0] slack where
    puts $stream [format "worst hold: %s, %.1f ps" $where $slack]
  }
}
close $stream
puts "port budgets: [llength $lanes] lanes written to $output_dir"
