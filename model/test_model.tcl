#!/usr/bin/env tclsh
# Self-test of the reference model against hand-worked numbers

source [file join [file dirname [info script]] fvit_model.tcl]

set failures 0

proc check {name seen expected} {
    global failures
    if {$seen ne $expected} {
        puts "FAIL $name: expected {$expected}, model gives {$seen}"
        incr failures
    } else {
        puts "ok   $name"
    }
}

# Emission
# (x, entry) pairs with e worked out from the K and L tables.
check "emission 1234 1004" [fvit::emission 0x1234 0x1004] 20
check "emission 0800 0a00" [fvit::emission 0x0800 0x0A00] 64
check "emission 0000 ffff" [fvit::emission 0x0000 0xFFFF] 255
check "emission 4e20 4e2d" [fvit::emission 0x4E20 0x4E2D] 5
check "emission 5000 4e29" [fvit::emission 0x5000 0x4E29] 5
check "emission 0100 0202" [fvit::emission 0x0100 0x0202] 8

# 6-mer index
set bases {0 1 2 3 0 1 2 3 0 1}
check "kmer p0" [format %03x [fvit::kmer $bases 0]] 1b1
check "kmer p1" [format %03x [fvit::kmer $bases 1]] 6c6
check "kmer p2" [format %03x [fvit::kmer $bases 2]] b1b

# Trellis A: 4 events, 6 positions, costs 1 2 4
# Ends tie at positions 3 and 4, and the lower one is taken.
set rows {
    {5 3 0 4 6 2}
    {2 0 3 1 5 4}
    {4 6 1 0 2 3}
    {3 2 5 1 0 6}
}
set result [fvit::align $rows {1 2 4}]
check "A minima" [dict get $result minima] {0 0 3 1}
check "A metrics 1" [lindex [dict get $result metrics] 1] {8 4 4 3 9 7}
check "A metrics 2" [lindex [dict get $result metrics] 2] {10 8 3 1 4 7}
check "A metrics 3" [lindex [dict get $result metrics] 3] {13 10 8 2 2 10}
check "A stored 2" [lindex [dict get $result stored] 2] {13 11 6 4 7 10}
check "A stored 3" [lindex [dict get $result stored] 3] {14 11 9 3 3 11}
check "A decisions 1" [lindex [dict get $result decisions] 1] {0 0 0 1 2 0}
check "A decisions 2" [lindex [dict get $result decisions] 2] {0 0 0 0 1 2}
check "A decisions 3" [lindex [dict get $result decisions] 3] {0 0 0 0 1 2}
check "A score" [dict get $result score] 6
check "A end" [dict get $result end] 3
check "A start" [dict get $result start] 2
check "A path" [dict get $result path] {2 3 3 3}

# Trellis B: 4 events, 6 positions, costs 3 1 2
# Exercises every tie: stay and skip (event 1, p4), stay and step (event 2, p1),
# step and skip (event 2, p3), all three (event 2, p5).
set rows {
    {0 2 1 3 0 4}
    {1 1 1 1 1 1}
    {2 0 2 0 2 0}
    {0 3 0 3 0 3}
}
set result [fvit::align $rows {3 1 2}]
check "B minima" [dict get $result minima] {0 0 2 2}
check "B metrics 1" [lindex [dict get $result metrics] 1] {4 2 3 3 4 2}
check "B metrics 2" [lindex [dict get $result metrics] 2] {7 3 3 2 4 3}
check "B metrics 3" [lindex [dict get $result metrics] 3] {8 7 2 5 1 5}
check "B stored 2" [lindex [dict get $result stored] 2] {9 5 5 4 6 5}
check "B stored 3" [lindex [dict get $result stored] 3] {10 9 4 7 3 7}
check "B decisions 1" [lindex [dict get $result decisions] 1] {0 1 2 1 0 1}
check "B decisions 2" [lindex [dict get $result decisions] 2] {0 0 1 1 1 0}
check "B decisions 3" [lindex [dict get $result decisions] 3] {0 0 1 1 1 2}
check "B score" [dict get $result score] 5
check "B end" [dict get $result end] 4
check "B start" [dict get $result start] 0

# Result words
check "result word" [format %016llx [fvit::result_word 0xBEEF 1 0 0 1234 5 2 9]] 09020a04d201beef
check "empty result word" [format %016llx [fvit::result_word 0x0042 0 1 0 0x1FFFF 0 0 0]] 000001ffff020042
check "window result word" [format %08x [fvit::window_result_word 1234 5]] 000a04d2
check "costs word" [format %08x [fvit::costs_word {1 3 7}]] 00070301

# Beat round trip
set bases {}
for {set i 0} {$i < 101} {incr i} {
    lappend bases [expr {(7 * $i + $i / 5) & 3}]
}
lassign [fvit::window_beats $bases 0x1234 0xCAFE0001 1 0 0xF] low high
set window [fvit::decode_window $low $high]
check "window bases" [dict get $window bases] $bases
check "window fields" [dict remove $window bases] {tag 4660 reference 3405643777 last 1 empty 0}
set events {}
for {set i 0} {$i < 256} {incr i} {
    lappend events [expr {($i * 2654435761) & 0xFFFF}]
}
check "event beats" [fvit::decode_events [fvit::event_beats 0x00AB $events 0x1234]] [list 171 $events]

if {$failures > 0} {
    puts "$failures check(s) failed"
    exit 1
}
puts "all checks passed"
