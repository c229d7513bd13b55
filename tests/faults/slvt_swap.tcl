# Moves every logic cell of a DEF that has an SLVT twin to SLVT
# tclsh tests/faults/slvt_swap.tcl DEF [OUTPUT]
# Fill, decap and tap cells keep their threshold.

source [file join [file dirname [info script]] common.tcl]
lassign $argv def_file output
lassign [output_of $def_file $output] target in_place

# SLVT masters of the kit
set lef [read_text $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slvt [dict create]
foreach {line name} [regexp -all -inline -line {^MACRO (\S+)_ASAP7_75t_SL$} $lef] {
  dict set slvt $name 1
}

set text [read_text $def_file]
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
  error "$def_file has no COMPONENTS section"
}
set swapped 0
set lines {}
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^( *- \S+ )(\S+)_ASAP7_75t_(R|L)( .*)$} $line -> head cell vt tail] && [dict exists $slvt $cell]
      && ![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    set line "$head${cell}_ASAP7_75t_SL$tail"
    incr swapped
  }
  lappend lines $line
}
set text [string replace $text $start $end [join $lines "\n"]]

write_text $target $text $in_place
puts "$swapped cells moved to SLVT"
