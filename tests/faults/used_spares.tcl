# A metal-only fix's list of used spares, and pin moves in a DEF, for the used-spare faults

source [file join [file dirname [info script]] spare_nets.tcl]

# Spare lines of a list, in order, as {instance master {pin net ...}}, and its net lines
# Names in the list are written as DEF writes them, so they go into the DEF text as they are.
proc read_list {path} {
  set spares {}
  set nets {}
  foreach line [split [read_text $path] "\n"] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      spare {
        set pins {}
        foreach field [lrange $fields 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $field -> pin net]} {
            error "$path: $field is not PIN=NET"
          }
          lappend pins $pin $net
        }
        lappend spares [list [lindex $fields 1] [lindex $fields 2] $pins]
      }
      net {
        lappend nets [lindex $fields 1]
      }
    }
  }
  if {[llength $spares] == 0} {
    error "$path lists no spare"
  }
  return [list $spares $nets]
}

# Name of the net that holds a pin, from the NETS section
proc net_of {text inst pin} {
  lassign [section $text NETS] nets_start nets_end
  set at [string first "( $inst $pin )" $text $nets_start]
  if {$at < 0 || $at > $nets_end} {
    return ""
  }
  lassign [statement_at $text $at] start end
  regexp {^\s*-\s+(\S+)} [string range $text $start $end] -> net
  return $net
}

# Moves a pin from the net that holds it onto another net of the NETS section
proc move_pin {text inst pin net} {
  lassign [section $text NETS] nets_start nets_end
  set at [string first "( $inst $pin )" $text $nets_start]
  if {$at < 0 || $at > $nets_end} {
    error "no net on $inst $pin"
  }
  set from [statement_at $text $at]
  set at [string first "\n    - $net " $text $nets_start]
  if {$at < 0 || $at > $nets_end} {
    error "no net $net"
  }
  set to [statement_at $text [expr {$at + [string length "\n    - $net "]}]]
  if {$from eq $to} {
    error "$inst $pin is on $net already"
  }
  lassign [parse_net [string range $text {*}$from]] from_head from_connections from_tail
  lassign [parse_net [string range $text {*}$to]] to_head to_connections to_tail
  set from_connections [lsearch -all -inline -not -exact $from_connections [list $inst $pin]]
  if {[llength $from_connections] == 0} {
    error "$inst $pin is the only pin of its net"
  }
  lappend to_connections [list $inst $pin]
  return [apply_edits $text [list \
    [list {*}$from [net_text $from_head $from_connections $from_tail]] \
    [list {*}$to [net_text $to_head $to_connections $to_tail]]]]
}
