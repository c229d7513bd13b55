# Spare groups of one level, named by LEVEL, DEF_FILE and SPARE_GROUPS in the environment, and START_DEF and SPARES_LIST if given

source [file join [file dirname [info script]] pending.tcl]
set level $::env(LEVEL)
set minimum_groups $::env(SPARE_GROUPS)
set reach_limit 20.0

# Libraries and layout
# A DEF that can't be read fails the groups item, so the run still ends in a verdict.
source [file join [file dirname [info script]] .. flow libraries.tcl]
if {[catch {read_def $::env(DEF_FILE)} message]} {
  check_result spare_groups/$level 0 "$::env(DEF_FILE) not read: $message"
  check_finish "check_spares $level"
}
set block [ord::get_db_block]

# Spare places of the floorplan, read as text, since one session holds one layout
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : ""}]
set start_places [dict create]
if {$start_def ne ""} {
  set stream [open $start_def]
  set start_text [read $stream]
  close $stream
  set first [string first "\nCOMPONENTS " $start_text]
  set last [string first "\nEND COMPONENTS" $start_text]
  foreach {line name master x y orientation} [regexp -all -inline -line \
      {^\s*- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} \
      [string range $start_text $first $last]] {
    dict set start_places $name [list $master $x $y $orientation]
  }
  unset start_text
}
set start_groups [lsort -unique [lmap name [dict keys $start_places] {regsub {^(spare_\d+)_.*$} $name {\1}}]]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# The first few faults of a list, for a result line
proc first_of {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  set text ": [join [lrange $faults 0 4] ", "]"
  if {[llength $faults] > 5} {
    append text " and [expr {[llength $faults] - 5}] more"
  }
  return $text
}

# Contents of a group, and the inputs that are tied high
set contents {
  flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R
  nand2_rvt NAND2x1_ASAP7_75t_R nand2_lvt NAND2x1_ASAP7_75t_L
  nor2_rvt NOR2x1_ASAP7_75t_R nor2_lvt NOR2x1_ASAP7_75t_L
  inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set tied_high {nand2_rvt nand2_lvt oai22}
set group_size [dict size $contents]

# Spare instances by group
# Groups are keyed by their number as written, 07 for example, since Tcl reads
# a leading zero as octal.
set groups [dict create]
set strays {}
set spare_cells {}
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    lappend spare_cells $inst
    if {[regexp {^spare_(\d+)_(.+)$} $name -> number cell] && [dict exists $contents $cell]} {
      dict set groups $number $cell $inst
    } else {
      lappend strays $name
    }
  } elseif {![$master isBlock] && [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    lappend registers $inst
  }
  if {![$master isBlock] && ![string match CORE_SPACER [$master getType]] && ![string match *WELLTAP [$master getType]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set numbers [lsort -command {apply {{a b} {expr {[scan $a %d] - [scan $b %d]}}}} [dict keys $groups]]

# Group count
# Groups are numbered from 00 without a gap, so a group taken out of the
# middle shows as a missing number and one taken from the end in the count.
set gaps {}
for {set k 0} {$k < [llength $numbers]} {incr k} {
  set number [lindex $numbers $k]
  if {[scan $number %d] != $k} {
    lappend gaps [format %02d $k]
    break
  }
}
set count [llength $numbers]
set expected $minimum_groups
set text "$count groups (at least $minimum_groups"
if {$start_def ne ""} {
  set expected [expr {max($expected, [llength $start_groups])}]
  append text ", [llength $start_groups] in [file tail $start_def]"
}
append text ")[expr {[llength $gaps] ? ", first number missing $gaps" : ""}]"
check_result spare_groups/$level [expr {$count >= $expected && [llength $gaps] == 0}] $text

# Contents
set wrong {}
foreach number $numbers {
  foreach {cell wanted} $contents {
    if {![dict exists $groups $number $cell]} {
      lappend wrong "spare_${number}_$cell missing"
      continue
    }
    set master [[[dict get $groups $number $cell] getMaster] getName]
    if {$master ne $wanted} {
      lappend wrong "spare_${number}_$cell is $master"
    }
  }
}
foreach name $strays {
  lappend wrong "$name is no cell of a group"
}
check_result spare_contents/$level [expr {[llength $wrong] == 0 && $count > 0}] \
  "[llength $wrong] cells missing or of another master in $count groups of $group_size[first_of $wrong]"

# Tie nets of a group, as its tie cells drive them
proc tie_net {group cell pin} {
  if {![dict exists $::groups $group $cell]} {
    return ""
  }
  set net [[dict get $::groups $group $cell] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    return ""
  }
  return [$net getNet]
}

set tie_groups [dict create]
foreach number $numbers {
  foreach {cell pin} {tiehi H tielo L} {
    set net [tie_net $number $cell $pin]
    if {$net ne ""} {
      dict set tie_groups [$net getName] $number
    }
  }
}

proc net_name {pin} {
  return [expr {[$pin getNet] eq "NULL" ? "-" : [[$pin getNet] getName]}]
}

# List of used spares
# SPARES_LIST names the list that a metal-only fix writes: the spares that it
# used, the released pins that it moved and the nets that it changed. Without
# a list every spare is held to its released state. A list that is given is
# read strictly, because a line skipped there would excuse a spare.
set list_file [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : ""}]
set used [dict create]
set moved [dict create]
set listed_nets {}
set tie_loads [dict create]
if {$list_file ne ""} {
  set wrong {}
  set lines {}
  if {[catch {open $list_file} stream]} {
    lappend wrong "not read: $stream"
  } else {
    set lines [split [read $stream] "\n"]
    close $stream
  }
  set spare_lines [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line " "]
    if {"" in $fields} {
      lappend wrong "line $number has an empty field"
      continue
    }
    set rest [lassign $fields kind]
    switch -- $kind {
      spare {
        set pins [lassign $rest name master]
        if {[llength $pins] == 0} {
          lappend wrong "line $number names no pins"
        } elseif {[dict exists $spare_lines $name]} {
          lappend wrong "$name listed twice"
        } else {
          dict set spare_lines $name [list $number $master $pins]
        }
      }
      moved {
        if {[llength $rest] != 4} {
          lappend wrong "line $number is not moved INSTANCE PIN OLD_NET NEW_NET"
        } elseif {[dict exists $moved [lindex $rest 0]/[lindex $rest 1]]} {
          lappend wrong "[lindex $rest 0]/[lindex $rest 1] moved twice"
        } else {
          dict set moved [lindex $rest 0]/[lindex $rest 1] $rest
        }
      }
      net {
        if {[llength $rest] != 1} {
          lappend wrong "line $number is not net NET"
        } elseif {[lindex $rest 0] in $listed_nets} {
          lappend wrong "net [lindex $rest 0] listed twice"
        } else {
          lappend listed_nets [lindex $rest 0]
        }
      }
      default {
        lappend wrong "line $number is of unknown kind $kind"
      }
    }
  }
  if {[dict size $spare_lines] == 0} {
    lappend wrong "no spare line"
  }

  # Listed spares
  # Every signal pin of the cell is listed, each once, and the cell is a
  # gate or flop of a group, never a tie cell.
  set changed {}
  dict for {name line} $spare_lines {
    lassign $line number master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name does not exist"
      continue
    }
    if {![regexp {^spare_(\d+)_(.+)$} $name -> group cell] || ![dict exists $groups $group $cell]} {
      lappend wrong "$name is not a spare"
      continue
    }
    if {$cell in {tiehi tielo}} {
      lappend wrong "$name is a tie cell"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend wrong "$name listed as $master, is [[$inst getMaster] getName]"
    }
    set nets [dict create]
    foreach field $pins {
      if {![regexp {^([^=]+)=(.+)$} $field -> pin net]} {
        lappend wrong "line $number: $field is not PIN=NET"
      } elseif {[dict exists $nets $pin]} {
        lappend wrong "$name/$pin listed twice"
      } elseif {[$inst findITerm $pin] eq "NULL" || [[[$inst findITerm $pin] getMTerm] getSigType] in {POWER GROUND}} {
        lappend wrong "$name has no signal pin $pin"
      } else {
        dict set nets $pin $net
      }
    }
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getSigType] ni {POWER GROUND} && ![dict exists $nets [$term getName]]} {
        lappend wrong "$name/[$term getName] not listed"
      }
    }
    dict set used $name [dict create group $group cell $cell inst $inst nets $nets]

    # Nets whose pins this spare changed
    dict for {pin net} $nets {
      if {$net ne "-" && ![dict exists $tie_groups $net] && (![string match flop* $cell] || $pin eq "D")} {
        lappend changed $net
      }
    }
  }

  # Released pins moved
  dict for {key line} $moved {
    lassign $line name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name of a moved pin does not exist"
      continue
    }
    if {[string match spare_* $name]} {
      lappend wrong "$key is a spare pin, listed as moved"
      continue
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      lappend wrong "$name has no pin $pin"
      continue
    }
    if {$old eq $new} {
      lappend wrong "$key moved from $old to itself"
    } elseif {[net_name $term] ne $new} {
      lappend wrong "$key on [net_name $term], listed moved to $new"
    }
    if {[dict exists $tie_groups $new]} {
      dict set tie_loads $key $new
    }
    lappend changed $old $new
  }

  # Changed nets
  foreach net $listed_nets {
    if {[$block findNet $net] eq "NULL"} {
      lappend wrong "net $net does not exist"
    }
  }
  foreach net [lsort -unique $changed] {
    if {$net ne "-" && $net ni $listed_nets} {
      lappend wrong "$net changed, but has no net line"
    }
  }
  check_result spare_list/$level [expr {[llength $wrong] == 0}] \
    "[llength $wrong] faults in [file tail $list_file] ([dict size $spare_lines] spares, [dict size $moved] moved pins, [llength $listed_nets] nets)[first_of $wrong]"

  # Used spares
  # Each pin is on exactly the net listed for it, and a tie net only where
  # the list says so and only its own group's. A gate drives a load from its
  # output and takes at least one input off the ties, and a flop's D is off
  # its tie net. Clock, scan enable, chain and place are held to their
  # released state below, as for every spare.
  set wrong {}
  dict for {name spare} $used {
    dict with spare {}
    set free 0
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {![dict exists $nets $pin_name]} {
        continue
      }
      set listed [dict get $nets $pin_name]
      set net [net_name $pin]
      if {![$pin isOutputSignal] && $listed ne "-" && ![dict exists $tie_groups $listed] && $pin_name ni {CLK SE SI}} {
        incr free
      }
      if {$net ne $listed} {
        lappend wrong "$name/$pin_name on $net, listed $listed"
        continue
      }
      if {[dict exists $tie_groups $net]} {
        if {[dict get $tie_groups $net] ne $group} {
          lappend wrong "$name/$pin_name on $net, another group's tie net"
        }
        dict set tie_loads $name/$pin_name $net
      }
      if {[$pin isOutputSignal] && ![string match flop* $cell]} {
        if {$net eq "-"} {
          lappend wrong "$name/$pin_name drives no net"
        } elseif {[llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] < 2} {
          lappend wrong "$name/$pin_name drives nothing on $net"
        }
      }
    }
    if {$free == 0} {
      lappend wrong "$name is listed with every [expr {[string match flop* $cell] ? "data input" : "input"}] tied"
    }
  }
  check_result spare_used/$level [expr {[llength $wrong] == 0 && [dict size $used] > 0}] \
    "[llength $wrong] faults on [dict size $used] listed spares[first_of $wrong]"
}

# Tie-offs
# Every input of a gate and each flop's D is on its own group's tie net, and
# the two tie nets reach nothing else. Listed spares are judged above, and a
# tie net may reach a pin that the list puts on it.
set wrong {}
foreach number $numbers {
  set ties [dict create high [tie_net $number tiehi H] low [tie_net $number tielo L]]
  set drivers [dict create high spare_${number}_tiehi/H low spare_${number}_tielo/L]
  set wanted [dict create]
  dict for {cell inst} [dict get $groups $number] {
    if {$cell in {tiehi tielo} || [dict exists $used [$inst getName]]} {
      continue
    }
    set polarity [expr {$cell in $tied_high ? "high" : "low"}]
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match flop* $cell] && [$term getName] ne "D"} {
        continue
      }
      dict set wanted [$inst getName]/[$term getName] $polarity
      set tie [dict get $ties $polarity]
      if {$tie ne "" && [$pin getNet] ne $tie} {
        set net [expr {[$pin getNet] eq "NULL" ? "no net" : [[$pin getNet] getName]}]
        lappend wrong "[$inst getName]/[$term getName] on $net, not spare_${number}_tie_$polarity"
      }
    }
  }
  dict for {polarity tie} $ties {
    if {$tie eq ""} {
      lappend wrong "[dict get $drivers $polarity] drives no net"
      continue
    }
    if {[llength [$tie getBTerms]] > 0} {
      lappend wrong "[$tie getName] reaches a port"
    }
    foreach pin [$tie getITerms] {
      set at [[$pin getInst] getName]/[[$pin getMTerm] getName]
      if {[$pin isOutputSignal]} {
        if {$at ne [dict get $drivers $polarity]} {
          lappend wrong "[$tie getName] is also driven by $at"
        }
      } elseif {[dict exists $tie_loads $at] && [dict get $tie_loads $at] eq [$tie getName]} {
        continue
      } elseif {![dict exists $wanted $at] || [dict get $wanted $at] ne $polarity} {
        lappend wrong "[$tie getName] reaches $at"
      }
    }
  }
}
check_result spare_ties/$level [expr {[llength $wrong] == 0 && $count > 0}] \
  "[llength $wrong] tie-off faults in $count groups[first_of $wrong]"

# Scan paths
# Hold repair may put buffers into a scan path, so paths are followed through
# buffers and inverters. A scan input is a flop's SI, a scan_out port or, at
# the top, a lane's scan_in pin.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_sinks {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set term [[$pin getMTerm] getName]
    if {[is_repeater $inst]} {
      set outputs [lsearch -all -inline -not [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : ""}}] ""]
      set outputs [lsearch -all -inline -not $outputs NULL]
      if {[llength $outputs] == 0} {
        lappend found [list other [$inst getName]/$term]
      }
      foreach out $outputs {
        lappend found {*}[scan_sinks $out]
      }
    } elseif {[regexp {^SDF} [$master getName]] && $term eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $term -> bit]} {
      lappend found [list lane $inst $bit]
    } else {
      lappend found [list other [$inst getName]/$term]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    } elseif {[$port getIoType] ne "INPUT"} {
      lappend found [list other [$port getName]]
    }
  }
  return $found
}

# Source of a net back through buffers and inverters: a port, a cell pin or
# nothing, with the number of inversions on the way
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName] $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none [$inst getName]/A $inversions]
    }
    set net [$input getNet]
  }
  return [list none "a loop at [$net getName]" $inversions]
}

proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Outputs
# Gate outputs stay without a net, or on a net of their own, and a flop's QN
# reaches scan inputs only, unless the spare is listed.
set wrong {}
foreach number $numbers {
  dict for {cell inst} [dict get $groups $number] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || $cell in {tiehi tielo}} {
        continue
      }
      set net [$pin getNet]
      if {[string match flop* $cell]} {
        set others [lsearch -all -inline -index 0 [scan_sinks $net] other]
        if {[llength $others]} {
          lappend wrong "[pin_name $pin] reaches [lindex $others 0 1]"
        }
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend wrong "[pin_name $pin] drives [$net getName]"
      }
    }
  }
}
check_result spare_outputs/$level [expr {[llength $wrong] == 0 && $count > 0}] \
  "[llength $wrong] spare outputs connected[first_of $wrong]"

# Flop clock and scan enable
# CLK goes back to port clk through buffers alone, never through a clock
# gate, whose output would stop the flop, and SE goes back to port scan_en.
set spare_flops {}
foreach number $numbers {
  foreach cell {flop0 flop1} {
    if {[dict exists $groups $number $cell]} {
      lappend spare_flops [dict get $groups $number $cell]
    }
  }
}
set wrong {}
foreach inst $spare_flops {
  foreach {term port} {CLK clk SE scan_en} {
    set pin [$inst findITerm $term]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      lappend wrong "[$inst getName]/$term unconnected"
      continue
    }
    lassign [source_of [$pin getNet]] kind source inversions
    if {$kind eq "port" && $source eq $port && $inversions % 2 == 0} {
      continue
    }
    if {$kind eq "pin"} {
      set source "[pin_name $source] ([[[$source getInst] getMaster] getName])"
    }
    lappend wrong "[$inst getName]/$term from $kind $source[expr {$inversions ? " through $inversions inverters" : ""}]"
  }
}
check_result spare_flops/$level [expr {[llength $wrong] == 0 && [llength $spare_flops] > 0}] \
  "[llength $wrong] clock or scan enable faults on [llength $spare_flops] spare flops[first_of $wrong]"

# Chains
# Each spare flop takes SI from a chain and its QN goes on to exactly one
# scan input, and every chain from scan_in to scan_out passes it.
set on_chain [dict create]
set broken {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set end ""
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    set sinks [lsearch -all -inline -not -index 0 [scan_sinks $net] other]
    if {[llength $sinks] != 1} {
      break
    }
    lassign [lindex $sinks 0] kind target bit
    if {$kind eq "flop"} {
      dict set on_chain [$target getName] $chain
      set net [[$target findITerm QN] getNet]
    } elseif {$kind eq "lane"} {
      set net [[$target findITerm "scan_out\[$bit\]"] getNet]
    } else {
      set end $target
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain stops before scan_out"
  }
  incr chain
}

set wrong $broken
foreach inst $spare_flops {
  set name [$inst getName]
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    lappend wrong "$name/SI unconnected"
  } else {
    lassign [source_of [$si getNet]] kind source
    if {$kind eq "pin"} {
      set driver [[[$source getInst] getMaster] getName]
      set term [[$source getMTerm] getName]
      set ok [expr {([regexp {^(SDF|DFF)} $driver] && $term in {QN Q}) || [regexp {^scan_out\[} $term]}]
    } else {
      set ok [expr {$kind eq "port" && [string match scan_in* $source]}]
    }
    if {!$ok} {
      lappend wrong "$name/SI from $kind [expr {$kind eq "pin" ? [pin_name $source] : $source}]"
    }
  }
  set qn [$inst findITerm QN]
  set sinks [expr {[$qn getNet] eq "NULL" ? {} : [lsearch -all -inline -not -index 0 [scan_sinks [$qn getNet]] other]}]
  if {[llength $sinks] != 1} {
    lappend wrong "$name/QN reaches [llength $sinks] scan inputs"
  }
  if {![dict exists $on_chain $name]} {
    lappend wrong "$name on no chain"
  }
}
check_result spare_chains/$level [expr {[llength $wrong] == 0 && [llength $spare_flops] > 0 && $chain > 0}] \
  "[llength [lsearch -all [dict keys $on_chain] spare_*]] of [llength $spare_flops] spare flops on $chain chains[first_of $wrong]"

# Placement
# Spare cells keep the place that the floorplan gave them, fixed or firm.
set wrong {}
foreach inst $spare_cells {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM FIXED LOCKED}} {
    lappend wrong "[$inst getName] $status"
  }
}
set compared ""
set def_orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
if {$start_def ne ""} {
  foreach inst $spare_cells {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      lappend wrong "$name is not in the floorplan"
      continue
    }
    lassign [dict get $start_places $name] master x y orientation
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      lappend wrong [format "%s moved %.3f,%.3f um" $name [um [expr {$now_x - $x}]] [um [expr {$now_y - $y}]]]
    } elseif {[$inst getOrient] ne [dict get $def_orientations $orientation]} {
      lappend wrong "$name turned to [$inst getOrient]"
    }
    dict unset start_places $name
  }
  dict for {name place} $start_places {
    lappend wrong "$name of the floorplan is missing"
  }
  set compared ", compared with [file tail $start_def]"
}
check_result spare_placement/$level [expr {[llength $wrong] == 0 && [llength $spare_cells] > 0}] \
  "[llength $wrong] spare cells moved, missing or not fixed among [llength $spare_cells]$compared[first_of $wrong]"

# Reach
# A group's place is the centre of its cells' bounding box, and a register's
# the centre of its cell.
proc centre {x0 y0 x1 y1} {
  return [list [expr {([um $x0] + [um $x1]) / 2.0}] [expr {([um $y0] + [um $y1]) / 2.0}]]
}
set centres {}
foreach number $numbers {
  set boxes [lmap inst [dict values [dict get $groups $number]] {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [centre $x0 $y0 $x1 $y1]
}
set worst 0.0
set worst_register ""
set beyond 0
foreach inst $registers {
  set box [$inst getBBox]
  lassign [centre [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x y
  set nearest Inf
  foreach point $centres {
    lassign $point gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest > $reach_limit} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
check_result spare_reach/$level [expr {$beyond == 0 && [llength $registers] > 0 && $count > 0}] \
  [format "worst %.2f um at %s, %d of %d registers beyond %.0f um of the nearest of %d groups" \
    $worst $worst_register $beyond [llength $registers] $reach_limit $count]

# Figures
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set figures [format "figures %s: %d groups, %d spare cells, %.2f um2 of spare area (%.2f%% of %.0f um2 of cells), worst reach %.2f um" \
  $level $count [llength $spare_cells] $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] \
  $cell_area $worst]
if {$list_file ne ""} {
  append figures [format ", %d spares used (%s), %d released pins moved, %d nets changed" \
    [dict size $used] [expr {[dict size $used] ? [join [lsort [dict keys $used]] " "] : "none"}] [dict size $moved] [llength $listed_nets]]
}
puts $figures

check_finish "check_spares $level"
