# File handling for the fault scripts

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Write through a temporary file beside the target
# Damage in place is refused where the path runs through a linked folder,
# because sign-off plants each fault in a copy of its own and a linked build
# folder is the shared one.
proc write_text {path text {in_place 0}} {
  if {$in_place && [file normalize $path] ne [file join [pwd] $path]} {
    error "$path lies in a linked folder; damage a copy instead"
  }
  file mkdir [file dirname $path]
  set stream [open $path.part w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $path.part $path
}

# Target of SCRIPT INPUT ... [OUTPUT], and whether it is the input itself
proc output_of {input output} {
  if {$output eq ""} {
    return [list $input 1]
  }
  return [list $output 0]
}

# Instance or net name as DEF writes it
proc def_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Netlist statement of one instance, as the indices of its first and last characters
# Names with brackets or dots are escaped, as \name and a space.
proc instance_statement {text instance} {
  set name [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance] ? "$instance " : "\\$instance "}]
  set at 0
  while {[set at [string first $name $text $at]] >= 0} {
    set before [string index $text [expr {$at - 1}]]
    set rest [string trimleft [string range $text [expr {$at + [string length $name]}] [expr {$at + [string length $name] + 8}]]]
    if {[string is space $before] && [string index $rest 0] eq "("} {
      return [list [expr {[string last "\n" $text $at] + 1}] [expr {[string first ");" $text $at] + 1}]]
    }
    incr at
  }
  error "no instance $instance"
}
