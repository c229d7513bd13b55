#!/usr/bin/env tclsh
# Realigns a test case from its hex files
#
# Usage: tclsh model/align_case.tcl CASE_DIR [-chunk C] [-window W] [-event M]

source [file join [file dirname [info script]] fvit_model.tcl]

if {$argc < 1} {
    puts stderr "usage: tclsh model/align_case.tcl CASE_DIR \[-chunk C\] \[-window W\] \[-event M\]"
    exit 2
}
set directory [lindex $argv 0]
set options [dict create -chunk 0 -window "" -event ""]
foreach {name value} [lrange $argv 1 end] {
    if {![dict exists $options $name]} {
        puts stderr "unknown option $name"
        exit 2
    }
    dict set options $name $value
}

proc load {name} {
    global directory
    return [fvit::read_hex [file join $directory $name]]
}

# Inputs
set pore [load pore_model.hex]
lassign [load config.hex] costs_word threshold
set costs [list [expr {$costs_word & 0xFF}] [expr {($costs_word >> 8) & 0xFF}] [expr {($costs_word >> 16) & 0xFF}]]
set event_lines [load events.hex]
set window_lines [load windows.hex]
set expected_windows [load window_results.hex]
set expected_results [load results.hex]
lassign [load counts.hex] chunk_count window_count
if {[llength $pore] != 4096 || [llength $event_lines] != 65 * $chunk_count
        || [llength $window_lines] != 2 * $window_count} {
    puts "FAIL file lengths do not agree with counts.hex"
    exit 1
}
puts "case $directory: $chunk_count chunks, $window_count windows, costs $costs (stay step skip), threshold $threshold"

# Chunks in arrival order, each window closed by its last flag
set chunks {}
set windows {}
set line 0
while {$line < [llength $window_lines]} {
    set window [fvit::decode_window [lindex $window_lines $line] [lindex $window_lines $line+1]]
    lappend windows $window
    incr line 2
    if {[dict get $window last]} {
        lappend chunks $windows
        set windows {}
    }
}
if {[llength $chunks] != $chunk_count || [llength $windows] != 0} {
    puts "FAIL windows.hex does not split into $chunk_count chunks by the last flag"
    exit 1
}

# One window in detail
if {[dict get $options -window] ne ""} {
    set c [dict get $options -chunk]
    set w [dict get $options -window]
    lassign [fvit::decode_events [lrange $event_lines [expr {65 * $c}] [expr {65 * $c + 64}]]] tag events
    set window [lindex $chunks $c $w]
    if {[dict get $window empty]} {
        puts "chunk $c window $w is empty and is not aligned"
        exit 0
    }
    set entries [fvit::window_entries [dict get $window bases] $pore]
    set rows [fvit::emission_rows $events $entries]
    set result [fvit::align $rows $costs]
    puts [format "chunk %d (tag %04x) window %d: score %d, start %d, end %d" $c $tag $w \
        [dict get $result score] [dict get $result start] [dict get $result end]]
    puts "event minima n\[m\], 16 events a line:"
    set minima [dict get $result minima]
    for {set m 0} {$m < 256} {incr m 16} {
        puts [format "  %3d: %s" $m [join [lrange $minima $m [expr {$m + 15}]] " "]]
    }
    set m [dict get $options -event]
    if {$m ne ""} {
        puts "event $m (x = [lindex $events $m]), n\[$m\] = [lindex $minima $m]:"
        puts "    p  entry     e   metric   stored  move  on path"
        for {set p 0} {$p < 96} {incr p} {
            set marker ""
            if {[lindex [dict get $result path] $m] == $p} {
                set marker "*"
            }
            puts [format "  %3d   %04x   %3d   %6d   %6d   %s     %s" $p [lindex $entries $p] \
                [lindex $rows $m $p] [lindex [dict get $result metrics] $m $p] [lindex [dict get $result stored] $m $p] \
                [lindex {stay step skip} [lindex [dict get $result decisions] $m $p]] $marker]
        }
    }
    exit 0
}

# Every window against the expected files
set failures 0
set line 0
for {set c 0} {$c < $chunk_count} {incr c} {
    lassign [fvit::decode_events [lrange $event_lines [expr {65 * $c}] [expr {65 * $c + 64}]]] tag events
    set windows [lindex $chunks $c]
    foreach window $windows {
        if {[dict get $window tag] != $tag} {
            puts [format "FAIL chunk %d: window tag %04x, chunk tag %04x" $c [dict get $window tag] $tag]
            incr failures
        }
    }
    set aligned [fvit::align_chunk $tag $events $windows $costs $threshold $pore]
    set w 0
    foreach result [dict get $aligned windows] {
        set word [fvit::window_result_word [dict get $result score] [dict get $result start]]
        set expected [lindex $expected_windows $line]
        set status ok
        if {$word != $expected} {
            set status [format "FAIL expected %08x" $expected]
            incr failures
        }
        puts [format "  chunk %d window %2d: score %6d start %2d  %s" $c $w \
            [dict get $result score] [dict get $result start] $status]
        incr w
        incr line
    }
    set word [dict get $aligned result]
    set expected [lindex $expected_results $c]
    set status ok
    if {$word != $expected} {
        set status [format "FAIL expected %016llx" $expected]
        incr failures
    }
    puts [format "chunk %d result %016llx (match %d, empty %d, index %d)  %s" $c $word \
        [expr {($word >> 16) & 1}] [expr {($word >> 17) & 1}] [expr {($word >> 48) & 0xFF}] $status]
}

if {$failures > 0} {
    puts "$failures difference(s)"
    exit 1
}
puts "all results agree"
