# Lays a wire of one net over another net's wire in a routed DEF
# tclsh tests/faults/short_wire.tcl DEF NET VICTIM [OUTPUT]
# The new piece copies the victim's first straight segment on its layer, so
# the two nets are shorted and the piece itself touches nothing else of NET.

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file net victim output
lassign [output_of $def_file $output] target in_place

set text [read_text $def_file]
set nets_start [string first "\nNETS " $text]
if {$nets_start < 0} {
  error "$def_file has no NETS section"
}

# Text of one net's statement, from its header to the closing semicolon
# A port's bus bit is written plain, an inner name with its brackets escaped.
proc net_range {text start net} {
  foreach name [list $net [def_name $net]] {
    set at [string first "\n    - $name " $text $start]
    if {$at >= 0} {
      return [list $at [string first " ;\n" $text $at]]
    }
  }
  error "no net $net"
}

# Victim's first straight segment
lassign [net_range $text $nets_start $victim] victim_start victim_end
set victim_text [string range $text $victim_start $victim_end]
set point {\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)}
if {![regexp "(?:ROUTED|NEW) (M\\d) $point" $victim_text -> layer x0 y0 x1 y1]} {
  error "$victim has no straight routed segment"
}
set segment "\n      NEW $layer ( $x0 $y0 ) ( $x1 $y1 )"

lassign [net_range $text $nets_start $net] net_start net_end
if {[string first "+ ROUTED" [string range $text $net_start $net_end]] < 0} {
  error "$net is not routed"
}
set text [string replace $text $net_end $net_end "$segment "]

write_text $target $text $in_place
puts "$net laid over $victim on $layer at ( $x0 $y0 ) ( $x1 $y1 )"
