# STATUS.result_waiting on the routed top of release 2.0, in metal and vias
# A spare flop samples res_valid on clk, and a spare OAI22 ORs its value,
# gated by the STATUS decode, into the term that read data bit 2 captures.
# Every net and cell is found by query. Only spare pins and the capture
# gate's data pin change nets, no cell is added, moved or resized, and only
# the changed nets are routed again.
set flow_dir flow
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Netlist queries
proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc find_one {pattern what} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $what"
  }
  return [lindex $found 0]
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sources of a net: the registers, lanes and ports that its logic cone reads
proc support {net} {
  if {[dict exists $::supports $net]} {
    return [dict get $::supports $net]
  }
  dict set ::supports $net {}
  set sources {}
  set driver [driver_pin $net]
  if {$driver eq ""} {
    foreach port [$net getBTerms] {
      lappend sources port:[$port getName]
    }
  } elseif {[is_sequential [$driver getInst]]} {
    lappend sources cell:[[$driver getInst] getName]
  } else {
    foreach pin [input_pins [$driver getInst]] {
      lappend sources {*}[support [$pin getNet]]
    }
  }
  set sources [lsort -unique $sources]
  dict set ::supports $net $sources
  return $sources
}
set ::supports [dict create]

# Logic values of a net over every address, one bit a vector
# Each net's value is a bignum whose bit N is the net's value for address N.
set address_bits 12
set vectors [expr {1 << $address_bits}]
set all_ones [expr {(1 << $vectors) - 1}]
set port_values [dict create]
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set value 0
  for {set address 0} {$address < $vectors} {incr address} {
    if {($address >> $bit) & 1} {
      set value [expr {$value | (1 << $address)}]
    }
  }
  dict set port_values "s_axi_araddr\[$bit\]" $value
}

proc cell_expression {master output} {
  set key $master/$output
  if {![dict exists $::expressions $key]} {
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} expression
    dict set ::expressions $key [string map {! ~ * & + |} $expression]
  }
  return [dict get $::expressions $key]
}
set ::expressions [dict create]

proc net_value {net} {
  if {[dict exists $::values $net]} {
    return [dict get $::values $net]
  }
  set driver [driver_pin $net]
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![dict exists $::port_values [$port getName]]} {
      error "eco: [$net getName] is no address input"
    }
    set value [dict get $::port_values [$port getName]]
  } else {
    set inst [$driver getInst]
    array set in {}
    foreach pin [input_pins $inst] {
      set in([[$pin getMTerm] getName]) [net_value [$pin getNet]]
    }
    set value [expr "([cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]) & $::all_ones"]
  }
  dict set ::values $net $value
  return $value
}
set ::values [dict create]

# Nets of the logic cone of a pin, back to registers and ports
proc cone_nets {pin depth} {
  set nets {}
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return $nets
  }
  lappend nets $net
  set driver [driver_pin $net]
  if {$depth > 0 && $driver ne "" && ![is_sequential [$driver getInst]]} {
    foreach input [input_pins [$driver getInst]] {
      lappend nets {*}[cone_nets $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# Read data bit 2 and its capture gate
# The register loads on a read handshake, so its D is a choice between its
# own output and the read term. The read term's pin is the one input of the
# capture gate whose cone reads the address and neither the handshake nor
# the register itself.
set capture [find_one {^u_axi_regs\.read_data\\?\[2\\?\]} "read data bit 2"]
set capture_d [$capture findITerm D]
set capture_gate [[driver_pin [$capture_d getNet]] getInst]
set capture_name [$capture getName]
set handshake [find_one {^u_axi_regs\.read_ready} "the read handshake register"]
set term_pins {}
foreach pin [input_pins $capture_gate] {
  set sources [support [$pin getNet]]
  if {"cell:$capture_name" ni $sources && "cell:[$handshake getName]" ni $sources
      && [lsearch -glob $sources {port:s_axi_araddr*}] >= 0} {
    lappend term_pins $pin
  }
}
if {[llength $term_pins] != 1} {
  error "eco: [llength $term_pins] pins of [$capture_gate getName] take the read term"
}
set term_pin [lindex $term_pins 0]
set old_term [$term_pin getNet]
puts "eco: read data bit 2 captures [$old_term getName] on [pin_name $term_pin]"

# Complement of the read term
# Where an inverter drives the term, its input is the complement, and the new
# gate reads that. Otherwise a spare inverter makes it.
set term_driver [driver_pin $old_term]
set inverted_term ""
if {[regexp {^INV} [[[$term_driver getInst] getMaster] getName]]} {
  set inverted_term [[lindex [input_pins [$term_driver getInst]] 0] getNet]
}

# STATUS decode
# Every net of the read data cones that reads only address bits is evaluated
# at all 4,096 addresses, and the one that is low at the STATUS address alone
# (or high alone) is the decode.
set stream [open $::env(AXI_REGS_RTL)]
set rtl [read $stream]
close $stream
if {![regexp {localparam logic \[11:0\] STATUS = 12'h([0-9A-Fa-f]+);} $rtl -> status_hex]} {
  error "eco: no STATUS address in $::env(AXI_REGS_RTL)"
}
set status_address [expr {"0x$status_hex"}]
set decode_true [expr {1 << $status_address}]
set decode_false [expr {$all_ones ^ $decode_true}]
set decode ""
set decode_low ""
foreach bit {0 1 2} {
  set register [find_one "^u_axi_regs\\.read_data\\\\?\\\[$bit\\\\?\\\]" "read data bit $bit"]
  foreach net [cone_nets [$register findITerm D] 12] {
    set sources [support $net]
    if {[llength $sources] == 0 || [lsearch -not -glob $sources {port:s_axi_araddr*}] >= 0} {
      continue
    }
    set value [net_value $net]
    if {$value == $decode_false && $decode_low eq ""} {
      set decode_low $net
    } elseif {$value == $decode_true && $decode eq ""} {
      set decode $net
    }
  }
}
if {$decode_low eq "" && $decode eq ""} {
  error "eco: no net of the read data cones decodes the STATUS address"
}
puts [format "eco: STATUS at 0x%03X, decode %s, its complement %s" $status_address \
  [expr {$decode eq "" ? "-" : [$decode getName]}] [expr {$decode_low eq "" ? "-" : [$decode_low getName]}]]

# res_valid
# The collector's register has QN only, so the net of true polarity is the
# output of the inverter behind it, which also heads the port's buffers.
set result_register [find_one {^u_collector\.res_valid} "the collector's res_valid register"]
set result_nets {}
set result_qn [[$result_register findITerm QN] getNet]
foreach pin [$result_qn getITerms] {
  set inst [$pin getInst]
  if {[$pin isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
    lappend result_nets [[output_pin $inst] getNet]
  }
}

# Of those, the one whose buffers reach the res_valid port
proc buffered_to_port {net port depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
        && [buffered_to_port [[output_pin $inst] getNet] $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set result_net ""
foreach net $result_nets {
  if {[buffered_to_port $net res_valid 4]} {
    set result_net $net
  }
}
if {$result_net eq ""} {
  error "eco: no inverted output of [$result_register getName] reaches the res_valid port"
}
puts "eco: res_valid leaves [$result_register getName] on [$result_net getName]"

# Spare groups
# A group is usable when every cell of it is as released, with each input on
# a tie net and each output open. A flop's SI, SE and QN are on its chain. The group nearest the pins that the fix
# connects is taken, the sum of the Manhattan distances deciding.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group cell]} {
    dict set groups $group $cell $inst
  }
}

proc tie_net {group kind} {
  set cell [dict get $::groups $group $kind]
  return [[output_pin $cell] getNet]
}

proc group_unused {group} {
  set ties [list [tie_net $group tiehi] [tie_net $group tielo]]
  dict for {cell inst} [dict get $::groups $group] {
    if {$cell in {tiehi tielo}} {
      continue
    }
    if {[regexp {^flop} $cell]} {
      if {[[$inst findITerm D] getNet] ni $ties} {
        return 0
      }
      continue
    }
    foreach pin [input_pins $inst] {
      if {[$pin getNet] ni $ties} {
        return 0
      }
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set targets [list [center $capture_gate] [center [$term_driver getInst]] [center [[driver_pin $result_net] getInst]]]
foreach net [list $decode_low $decode $inverted_term] {
  if {$net ne ""} {
    lappend targets [center [[driver_pin $net] getInst]]
  }
}
set best ""
dict for {group cells} $groups {
  if {![group_unused $group]} {
    continue
  }
  set xs {}
  set ys {}
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distance 0
  foreach target $targets {
    incr distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  }
  if {$best eq "" || $distance < $best_distance} {
    set best $group
    set best_distance $distance
    set best_center [list $x $y]
  }
}
if {$best eq ""} {
  error "eco: no spare group is unused"
}
set units [$block getDbUnitsPerMicron]
puts [format "eco: spare group %s at (%.2f, %.2f) um, %.1f um from the %d pins" $best \
  [expr {[lindex $best_center 0] / double($units)}] [expr {[lindex $best_center 1] / double($units)}] \
  [expr {$best_distance / double($units)}] [llength $targets]]
set group_cells [dict get $groups $best]
set tie_high [tie_net $best tiehi]
set tie_low [tie_net $best tielo]

# The flop nearer the group's OAI22
set oai [dict get $group_cells oai22]
set flop ""
foreach cell {flop0 flop1} {
  set inst [dict get $group_cells $cell]
  lassign [center $inst] x y
  lassign [center $oai] ox oy
  set distance [expr {abs($x - $ox) + abs($y - $oy)}]
  if {$flop eq "" || $distance < $flop_distance} {
    set flop $inst
    set flop_distance $distance
  }
}

# Routing layers
# The changed nets stay on M2 to M5, so that M6 and above, and their vias,
# keep release 2.0's masks. Every other net keeps its wires.
set_routing_layers -signal M2-M5 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25

# Changes
# Each change is one pin onto one net, kept in a list for the spare check
# and the run record. Global routing is opened first, so that the router
# keeps the guides of every net that the fix leaves alone.
global_route -start_incremental
set changed_nets [dict create]
set moved {}
set used [dict create]

# Spares and their tie nets are dont_touch, which is lifted for the one
# connection and set again.
proc move_pin {pin net} {
  set inst [$pin getInst]
  set old [$pin getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set touched {}
  foreach object $held {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] $old
    $pin disconnect
  }
  $pin connect $net
  foreach object $touched {
    $object setDoNotTouch 1
  }
  dict set ::changed_nets [$net getName] $net
  dict set ::used [[$pin getInst] getName] [$pin getInst]
  return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Complements that the design lacks come from the group's inverters
set spare_inverters [list [dict get $group_cells inv0] [dict get $group_cells inv1]]
if {$inverted_term eq ""} {
  set inverter [lindex $spare_inverters 0]
  set spare_inverters [lrange $spare_inverters 1 end]
  set inverted_term [new_net eco_status_term_n]
  move_pin [$inverter findITerm A] $old_term
  move_pin [output_pin $inverter] $inverted_term
}
if {$decode_low eq ""} {
  set inverter [lindex $spare_inverters 0]
  set decode_low [new_net eco_status_decode_n]
  move_pin [$inverter findITerm A] $decode
  move_pin [output_pin $inverter] $decode_low
}

# The sampling register
# SI, SE and CLK stay, so the flop keeps its chain and clock branch.
move_pin [$flop findITerm D] $result_net
set flop_qn [[$flop findITerm QN] getNet]
if {$flop_qn eq "NULL"} {
  set flop_qn [new_net eco_status_waiting_n]
  move_pin [$flop findITerm QN] $flop_qn
}

# The read term
# OAI22 gives !((A1 | A2) & (B1 | B2)). With A1 the complement of the old
# term, A2 low, B1 the complement of the decode and B2 the flop's QN, that is
# the old term, or the decode and the sampled res_valid.
set term [new_net eco_status_read_term]
move_pin [$oai findITerm A1] $inverted_term
move_pin [$oai findITerm A2] $tie_low
move_pin [$oai findITerm B1] $decode_low
move_pin [$oai findITerm B2] $flop_qn
move_pin [$oai findITerm Y] $term

# The released pin that takes the new term
set old_name [$old_term getName]
$term_pin disconnect
$term_pin connect $term
dict set changed_nets $old_name $old_term
lappend moved [list [$capture_gate getName] [[$term_pin getMTerm] getName] $old_name [$term getName]]

# Timing of the new paths
# The flop's D is timed from the collector's register on clk, its QN into
# read data bit 2 on clk_axi, and the decode from the AXI address ports.
set new_pins [list [$flop findITerm D] [$oai findITerm B2] [$oai findITerm B1] [$oai findITerm A1] $term_pin]
proc pin_slacks {} {
  set slacks {}
  foreach pin $::new_pins {
    set sta_pin [get_pins [string map {\\ {}} [pin_name $pin]]]
    lappend slacks [pin_name $pin] [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]
  }
  return $slacks
}

proc report_new_paths {label} {
  foreach {pin setup hold} [pin_slacks] {
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $pin $setup $hold]
  }
}

proc route_changed {label} {
  foreach net [dict values $::changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::results/eco_congestion_$label.rpt
  detailed_route -output_drc $::results/eco_drc_$label.rpt -verbose 1
}

# First estimate, on the global routes of the changed nets
estimate_parasitics -placement
report_new_paths placed

# Hold at the sampling register
# res_valid reaches the flop with little wire, so where its hold margin is
# short, the group's BUFx2 goes in front of D as a delay.
set hold_margin 10.0
set flop_d [get_pins [string map {\\ {}} [pin_name [$flop findITerm D]]]]
set flop_hold [get_property $flop_d slack_min]
if {$flop_hold < $hold_margin} {
  set delay [dict get $group_cells buf2]
  set sample [new_net eco_status_sample]
  move_pin [$delay findITerm A] $result_net
  move_pin [output_pin $delay] $sample
  move_pin [$flop findITerm D] $sample
  lappend new_pins [$delay findITerm A]
  puts [format "eco: hold at %s was %.1f ps, %s put in front of it" [pin_name [$flop findITerm D]] $flop_hold [$delay getName]]
  estimate_parasitics -placement
  report_new_paths buffered
}

# Routing of the changed nets
route_changed 1
check_antennas -report_file $results/eco_antenna.rpt

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_new_paths routed
puts [format "eco: after, setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {pin setup hold} [pin_slacks] {
  if {$setup < $hold_margin || $hold < 0} {
    error [format "eco: %s misses, setup %.1f ps, hold %.1f ps" $pin $setup $hold]
  }
}
report_checks -path_delay max -through [get_pins [string map {\\ {}} [pin_name $term_pin]]] -format full_clock_expanded > $results/eco_timing.rpt
report_checks -path_delay min -through [get_pins [string map {\\ {}} [pin_name $term_pin]]] -format full_clock_expanded >> $results/eco_timing.rpt
report_checks -path_delay max -to $flop_d -format full_clock_expanded >> $results/eco_timing.rpt
report_checks -path_delay min -to $flop_d -format full_clock_expanded >> $results/eco_timing.rpt
report_checks -path_delay max -through [get_pins [string map {\\ {}} [pin_name [$oai findITerm B1]]]] -format full_clock_expanded >> $results/eco_timing.rpt

# List of the fix
# Every signal pin of each used spare with its net, each released pin moved,
# and every net whose pins changed.
set stream [open $results/eco_list.txt w]
puts $stream "# Spares used and released pins moved by the STATUS.result_waiting fix"
foreach name [lsort [dict keys $used]] {
  set inst [dict get $used $name]
  set pins {}
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $stream "spare $name [[$inst getMaster] getName] [join $pins { }]"
}
foreach entry $moved {
  puts $stream "moved [join $entry { }]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream "net $name"
}
close $stream

# Final outputs
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
