# Cone matching between the patched netlist and the routed database
# A net of the patched netlist is matched to a database net when its driver
# has the same function and its inputs match, pin group by pin group. Buffers
# are transparent on both sides, so repair buffers and resized cells of the
# released layout still match. Registers, lanes and ports match by name.

# Function of a cell, without its drive strength and threshold voltage
proc cell_function {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7} $master -> function]} {
    return $function
  }
  return $master
}

proc is_buffer {function} {
  return [expr {$function eq "BUF" || [regexp {^HB[1-4]$} $function]}]
}

proc is_register {function} {
  return [expr {[regexp {^(DFF|SDF|ICG)} $function] || $function eq "fvit_lane"}]
}

# Pins that may be swapped: all inputs of a symmetric gate, and numbered pins
# of one letter (A1 and A2 of an AO21, but not its B)
proc pin_group {function pin} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*$} $function]} {
    return inputs
  }
  if {[regexp {^([A-Z]+)[0-9]+$} $pin -> letters]} {
    return $letters
  }
  return $pin
}

proc match_key {function inputs} {
  set groups [dict create]
  foreach {pin token} $inputs {
    dict lappend groups [pin_group $function $pin] $token
  }
  set key [list $function]
  foreach group [lsort [dict keys $groups]] {
    lappend key $group [lsort [dict get $groups $group]]
  }
  return $key
}

# Database side
# A net's token is the net at the head of its buffer chain, or 0 or 1 for a
# tie. Gates of one function on the same input tokens share one token, the
# first such net found, so cloned gates and their loads still match.
proc db_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs [$mterm getName] [$pin getNet]
    }
  }
  return $inputs
}

proc db_token {net} {
  if {$net eq "NULL"} {
    return open
  }
  if {[dict exists $::db_tokens $net]} {
    return [dict get $::db_tokens $net]
  }
  set token $net
  set driver [db_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function [$master getName]]
    if {[is_buffer $function]} {
      set token [db_token [[$inst findITerm A] getNet]]
    } elseif {$function eq "TIEHI"} {
      set token 1
    } elseif {$function eq "TIELO"} {
      set token 0
    } elseif {![$master isBlock] && ![is_register $function]} {
      set inputs {}
      foreach {pin input_net} [signal_inputs $inst] {
        lappend inputs $pin [db_token $input_net]
      }
      set key [list [match_key $function $inputs] [[$driver getMTerm] getName]]
      if {[dict exists $::db_index $key]} {
        set token [dict get $::db_index $key]
      } else {
        dict set ::db_index $key $net
      }
    }
  }
  dict set ::db_tokens $net $token
  return $token
}

# Every logic gate of the database by its key and output pin
proc index_database {block} {
  set ::db_tokens [dict create]
  set ::db_index [dict create]
  foreach net [$block getNets] {
    db_token $net
  }
}

# Patched netlist side
# The connectivity file has a line for each port and cell of the netlist.
proc read_patched {file} {
  set ::new_cells [dict create]
  set ::new_driver [dict create]
  set ::new_ports [dict create]
  set db [ord::get_db]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "port"} {
      lassign $line kind name direction net
      set name [string map {\\ {}} $name]
      dict set ::new_ports $name [list $direction $net]
      if {$direction eq "INPUT"} {
        dict set ::new_driver $net [list port $name]
      }
      continue
    }
    lassign $line kind name master pins
    set name [string map {\\ {}} $name]
    dict set ::new_cells $name [list $master $pins]
    set mastero [$db findMaster $master]
    foreach {pin net} $pins {
      set mterm [$mastero findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set ::new_driver $net [list $name $pin]
      }
    }
  }
  close $stream
}

proc new_inputs {name} {
  lassign [dict get $::new_cells $name] master pins
  set mastero [[ord::get_db] findMaster $master]
  set inputs {}
  foreach {pin net} $pins {
    set mterm [$mastero findMTerm $pin]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

# Token of a patched net: a database token where it matches, or new:NET
proc new_token {net} {
  if {[dict exists $::new_tokens $net]} {
    return [dict get $::new_tokens $net]
  }
  if {![dict exists $::new_driver $net]} {
    error "cones: $net has no driver in the patched netlist"
  }
  lassign [dict get $::new_driver $net] name pin
  if {$name eq "port"} {
    set token [db_token [[$::block findBTerm $pin] getNet]]
  } else {
    set master [lindex [dict get $::new_cells $name] 0]
    set function [cell_function $master]
    if {$function eq "TIEHI"} {
      set token 1
    } elseif {$function eq "TIELO"} {
      set token 0
    } elseif {[is_buffer $function]} {
      set token [new_token [lindex [new_inputs $name] 1]]
    } elseif {[is_register $function]} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        set token new:$net
      } else {
        set token [db_token [[$inst findITerm $pin] getNet]]
      }
    } else {
      set inputs {}
      set known 1
      foreach {input input_net} [new_inputs $name] {
        set input_token [new_token $input_net]
        if {[string match new:* $input_token]} {
          set known 0
        }
        lappend inputs $input $input_token
      }
      set key [list [match_key $function $inputs] $pin]
      if {$known && [dict exists $::db_index $key]} {
        set token [dict get $::db_index $key]
      } else {
        set token new:$net
      }
    }
  }
  dict set ::new_tokens $net $token
  return $token
}
