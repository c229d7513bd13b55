# Insertion delay report from the flat clock arrivals: tclsh scripts/insertion_report.tcl CLOCK_ARRIVALS_DIR OUTPUT_DIR

lassign $argv source_dir output_dir
set corners {SS FF}
set columns {kind level clock pin early late}

# Specification's limits, at SS with the late derate
set caps {clk 650.0 clk_axi 450.0}
set lane_skew_cap 60.0
set die_skew_cap 120.0

proc read_arrivals {file} {
  if {![file exists $file]} {
    error "insertion report: $file is missing"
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
        error "insertion report: $file starts with an unknown header: $line"
      }
      set header 1
      continue
    }
    set fields [split $line ,]
    lassign $fields kind level clock pin early late
    if {[llength $fields] != [llength $::columns] || $kind ni {lane_pin sram flop}
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "insertion report: unparsed line in $file: $line"
    }
    lappend rows $fields
  }
  foreach kind {netlists parasitics} {
    if {![dict exists $sources $kind]} {
      error "insertion report: $file does not name its $kind"
    }
  }
  list $sources $rows
}

# The row of the earliest or the latest late arrival
proc extreme {rows side} {
  set sorted [lsort -real -index 5 $rows]
  expr {$side eq "min" ? [lindex $sorted 0] : [lindex $sorted end]}
}

proc spread {rows} {
  expr {[lindex [extreme $rows max] 5] - [lindex [extreme $rows min] 5]}
}

proc csv_row {stream corner kind row} {
  lassign $row - level clock pin early late
  puts $stream [format "%s,%s,%s,%s,%s,%.1f,%.1f" $corner $kind $level $clock $pin $early $late]
}

# Rows by corner, kind, level and clock
foreach corner $corners {
  lassign [read_arrivals [file join $source_dir $corner clock_pins.csv]] sources($corner) rows
  set groups($corner) [dict create]
  foreach row $rows {
    lassign $row kind level clock
    dict lappend groups($corner) "$kind $level $clock" $row
  }
}

proc group {corner kind level clock} {
  set key "$kind $level $clock"
  if {![dict exists $::groups($corner) $key]} {
    error "insertion report: no $kind clock pin of $level on $clock at $corner"
  }
  dict get $::groups($corner) $key
}

set lanes {}
foreach key [dict keys $groups(SS)] {
  if {[lindex $key 0] eq "lane_pin"} {
    lappend lanes [lindex $key 1]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] == 0} {
  error "insertion report: no lane clock pin in the SS arrivals"
}
set sram_counts [lsort -unique [lmap lane $lanes {llength [group SS sram $lane clk]}]]
if {[llength $sram_counts] != 1} {
  error "insertion report: the lanes hold different numbers of SRAM clock pins ($sram_counts)"
}

# CSV of the hand-off rows
file mkdir $output_dir
set stream [open [file join $output_dir insertion.csv] w]
puts $stream "corner,kind,level,clock,pin,early_ps,late_ps"
foreach corner $corners {
  foreach lane $lanes {
    csv_row $stream $corner lane_pin [lindex [group $corner lane_pin $lane clk] 0]
    foreach row [lsort -dictionary -index 3 [group $corner sram $lane clk]] {
      csv_row $stream $corner sram $row
    }
    csv_row $stream $corner earliest_flop [extreme [group $corner flop $lane clk] min]
    csv_row $stream $corner latest_flop [extreme [group $corner flop $lane clk] max]
  }
  foreach clock {clk clk_axi} {
    csv_row $stream $corner earliest_flop [extreme [group $corner flop top $clock] min]
    csv_row $stream $corner latest_flop [extreme [group $corner flop top $clock] max]
  }
}
close $stream

# Report
set stream [open [file join $output_dir insertion.rpt] w]
puts $stream "Insertion delay, flat with both levels' parasitics, functional mode"
foreach corner $corners {
  puts $stream "$corner netlists: [dict get $sources($corner) netlists]"
  puts $stream "$corner parasitics: [dict get $sources($corner) parasitics]"
}
puts $stream "Late arrivals (ps) from the clk port, derates included. A lane's skew is the spread of late arrivals over its flops and SRAMs."

foreach corner $corners {
  puts $stream "\nLanes at $corner"
  puts $stream [format "%-8s %9s %17s %17s %8s" lane "clock pin" "SRAMs" "flops" "skew"]
  foreach lane $lanes {
    set srams [group $corner sram $lane clk]
    set flops [group $corner flop $lane clk]
    puts $stream [format "%-8s %9.1f %8.1f - %6.1f %8.1f - %6.1f %8.1f" $lane \
      [lindex [group $corner lane_pin $lane clk] 0 5] \
      [lindex [extreme $srams min] 5] [lindex [extreme $srams max] 5] \
      [lindex [extreme $flops min] 5] [lindex [extreme $flops max] 5] \
      [spread [concat $srams $flops]]]
  }
  foreach clock {clk clk_axi} {
    set flops [group $corner flop top $clock]
    puts $stream [format "%-8s %9s %17s %8.1f - %6.1f %8.1f  (%s, %d flops)" top "" "" \
      [lindex [extreme $flops min] 5] [lindex [extreme $flops max] 5] [spread $flops] $clock [llength $flops]]
  }
}

# Limits at SS
puts $stream "\nAgainst the specification's limits at SS"
set all {}
dict for {key rows} $groups(SS) {
  lassign $key kind level clock
  if {$kind ne "lane_pin"} {
    dict lappend all $clock {*}$rows
  }
}
dict for {clock cap} $caps {
  if {![dict exists $all $clock]} {
    error "insertion report: no clock pin on $clock at SS"
  }
  set latest [extreme [dict get $all $clock] max]
  puts $stream [format "insertion on %-8s %6.1f ps at %s (limit %.0f, %s)" $clock [lindex $latest 5] \
    [lindex $latest 3] $cap [expr {[lindex $latest 5] <= $cap ? "met" : "missed"}]]
}
set skews [lmap lane $lanes {list $lane [spread [concat [group SS sram $lane clk] [group SS flop $lane clk]]]}]
lassign [lindex [lsort -real -index 1 $skews] end] lane skew
puts $stream [format "skew within a lane  %6.1f ps in %s (limit %.0f, %s)" $skew $lane $lane_skew_cap \
  [expr {$skew <= $lane_skew_cap ? "met" : "missed"}]]
set skew [spread [dict get $all clk]]
puts $stream [format "skew on clk overall %6.1f ps over %d clock pins (limit %.0f, %s)" $skew \
  [llength [dict get $all clk]] $die_skew_cap [expr {$skew <= $die_skew_cap ? "met" : "missed"}]]

# SRAM clock pins
puts $stream "\nSRAM clock pins (early and late, ps)"
puts $stream [format "%-40s %8s %8s %8s %8s" pin "SS early" "SS late" "FF early" "FF late"]
foreach lane $lanes {
  set fast [dict create]
  foreach row [group FF sram $lane clk] {
    dict set fast [lindex $row 3] $row
  }
  foreach row [lsort -dictionary -index 3 [group SS sram $lane clk]] {
    set pin [lindex $row 3]
    if {![dict exists $fast $pin]} {
      error "insertion report: $pin has no FF arrival"
    }
    puts $stream [format "%-40s %8.1f %8.1f %8.1f %8.1f" $pin [lindex $row 4] [lindex $row 5] \
      [lindex [dict get $fast $pin] 4] [lindex [dict get $fast $pin] 5]]
  }
}
close $stream
puts "insertion report: [llength $lanes] lanes, [lindex $sram_counts 0] SRAM clock pins each, written to $output_dir"
