#!/usr/bin/env tclsh
# Writes the test cases in tests/cases from fixed seeds
#
# Usage: tclsh model/gen_cases.tcl [OUTPUT_DIR]

source [file join [file dirname [info script]] fvit_model.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
set output [file join $root tests cases]
if {$argc > 0} {
    set output [lindex $argv 0]
}

# Random numbers
# Our own 64-bit LCG, so that the cases do not change with the Tcl version.
namespace eval rng {
    variable state 0
}

proc rng::seed {value} {
    variable state
    set state [expr {($value * 0x9E3779B97F4A7C15 + 1) & 0xFFFFFFFFFFFFFFFF}]
}

proc rng::next {} {
    variable state
    set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$state >> 32}]
}

proc rng::below {limit} {
    return [expr {[next] % $limit}]
}

proc rng::bits {count} {
    set value 0
    for {set i 0} {$i < $count} {incr i 16} {
        set value [expr {($value << 16) | ([next] & 0xFFFF)}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

# Sum of twelve uniform draws, close to a normal with the given sigma.
proc rng::gauss {sigma} {
    set sum 0
    for {set i 0} {$i < 12} {incr i} {
        incr sum [expr {[next] & 0xFFF}]
    }
    return [expr {(($sum - 24576) * $sigma) / 4096}]
}

# Pore models

# Means of 60 to 130 pA at 256 event units per pA, spread codes 7 to 13
# (sigma about 0.8 to 2.4 pA), as in a typical 6-mer table.
proc realistic_pore {} {
    set pore {}
    for {set k 0} {$k < 4096} {incr k} {
        set mean [expr {960 + [rng::below 1121]}]
        set spread [expr {7 + [rng::below 7]}]
        lappend pore [expr {($mean << 4) | $spread}]
    }
    return $pore
}

proc random_pore {} {
    set pore {}
    for {set k 0} {$k < 4096} {incr k} {
        lappend pore [rng::bits 16]
    }
    return $pore
}

# Windows and events

proc random_bases {count} {
    set bases {}
    for {set i 0} {$i < $count} {incr i} {
        lappend bases [rng::below 4]
    }
    return $bases
}

proc sigma {spread} {
    return [expr {round(pow(2.0, 6.0 + $spread / 4.0))}]
}

# Walks the window from position start: stay 69%, step 28%, skip 3%,
# which uses about 87 positions over 256 events.
proc simulate_events {bases pore start} {
    set p $start
    set events {}
    for {set m 0} {$m < 256} {incr m} {
        set entry [lindex $pore [fvit::kmer $bases $p]]
        set x [expr {(($entry >> 4) << 4) + [rng::gauss [sigma [expr {$entry & 15}]]]}]
        lappend events [expr {min(max($x, 0), 0xFFFF)}]
        set draw [rng::below 100]
        if {$draw < 3} {
            set p [expr {min($p + 2, 95)}]
        } elseif {$draw < 31} {
            set p [expr {min($p + 1, 95)}]
        }
    }
    return $events
}

proc uniform_events {} {
    set events {}
    for {set m 0} {$m < 256} {incr m} {
        lappend events [rng::bits 16]
    }
    return $events
}

proc constant_events {value} {
    return [lrepeat 256 $value]
}

proc window {bases reference {fill 0}} {
    return [dict create bases $bases reference $reference empty 0 fill $fill]
}

proc empty_window {} {
    return [dict create bases [lrepeat 101 0] reference 0 empty 1 fill 0]
}

proc chunk {tag events windows {fill 0}} {
    return [dict create tag $tag events $events windows $windows fill $fill]
}

proc cut {reference offset} {
    return [lrange $reference $offset [expr {$offset + 100}]]
}

proc distinct_tags {count} {
    set tags {}
    while {[llength $tags] < $count} {
        set tag [rng::bits 16]
        if {$tag ni $tags} {
            lappend tags $tag
        }
    }
    return $tags
}

# Case output

proc write_case {name seed pore costs threshold chunks} {
    global output
    set directory [file join $output $name]
    file delete -force $directory
    file mkdir $directory
    set generator "model/gen_cases.tcl, case $name, seed $seed"

    set event_lines {}
    set window_lines {}
    set window_results {}
    set results {}
    set scores {}
    set max_metric 0
    set max_stored 0
    set max_minimum 0
    foreach chunk $chunks {
        set tag [dict get $chunk tag]
        set events [dict get $chunk events]
        set windows [dict get $chunk windows]
        lappend event_lines {*}[fvit::event_beats $tag $events [dict get $chunk fill]]

        set count [llength $windows]
        set index 0
        foreach window $windows {
            incr index
            lappend window_lines {*}[fvit::window_beats [dict get $window bases] $tag \
                [dict get $window reference] [expr {$index == $count}] \
                [dict get $window empty] [dict get $window fill]]
        }

        set aligned [fvit::align_chunk $tag $events $windows $costs $threshold $pore]
        lappend results [dict get $aligned result]
        foreach result [dict get $aligned windows] {
            lappend window_results [fvit::window_result_word [dict get $result score] [dict get $result start]]
            if {[dict exists $result max_metric]} {
                lappend scores [dict get $result score]
                set max_metric [expr {max($max_metric, [dict get $result max_metric])}]
                set max_stored [expr {max($max_stored, [dict get $result max_stored])}]
                set max_minimum [expr {max($max_minimum, [dict get $result max_minimum])}]
            }
        }
    }

    fvit::write_hex [file join $directory pore_model.hex] 4 $pore $generator
    fvit::write_hex [file join $directory config.hex] 8 [list [fvit::costs_word $costs] $threshold] $generator
    fvit::write_hex [file join $directory events.hex] 16 $event_lines $generator
    fvit::write_hex [file join $directory windows.hex] 32 $window_lines $generator
    fvit::write_hex [file join $directory window_results.hex] 8 $window_results $generator
    fvit::write_hex [file join $directory results.hex] 16 $results $generator
    fvit::write_hex [file join $directory counts.hex] 8 [list [llength $chunks] [expr {[llength $window_lines] / 2}]] $generator

    set matches 0
    foreach result $results {
        incr matches [expr {($result >> 16) & 1}]
    }
    set range "none"
    if {[llength $scores] > 0} {
        set range "[tcl::mathfunc::min {*}$scores] to [tcl::mathfunc::max {*}$scores]"
    }
    puts [format "%-14s %2d chunks %3d windows %2d matches, scores %s, largest metric %d, stored %d, minimum %d" \
        $name [llength $chunks] [expr {[llength $window_lines] / 2}] $matches $range \
        $max_metric $max_stored $max_minimum]
}

# Workload
# Eight chunks of 8 to 12 windows cut from one reference. Each chunk has
# one window that its events were simulated from, except chunk 5, which
# has none. Even chunks also get a window that overlaps the true one.
set seed 1
rng::seed $seed
set pore [realistic_pore]
set reference [random_bases 4096]
set tags [distinct_tags 8]
set chunks {}
for {set c 0} {$c < 8} {incr c} {
    set offset [rng::below 3996]
    set events [simulate_events [cut $reference $offset] $pore [rng::below 8]]
    set count [expr {8 + [rng::below 5]}]
    set target [rng::below $count]
    set overlap [expr {($target + 1 + [rng::below [expr {$count - 1}]]) % $count}]
    set windows {}
    for {set w 0} {$w < $count} {incr w} {
        if {$w == $target && $c != 5} {
            set start $offset
        } elseif {$w == $overlap && $c % 2 == 0} {
            set shift [expr {4 + [rng::below 21]}]
            if {[rng::below 2]} {
                set shift [expr {-$shift}]
            }
            set start [expr {min(max($offset + $shift, 0), 3995)}]
        } else {
            set start [rng::below 3996]
        }
        lappend windows [window [cut $reference $start] $start]
    }
    lappend chunks [chunk [lindex $tags $c] $events $windows]
}
write_case workload $seed $pore {1 3 7} 3000 $chunks

# Equal scores
# Identical bases in two windows of each chunk, with different reference
# positions, so the lower window index must win.
set seed 2
rng::seed $seed
set pore [realistic_pore]
set reference [random_bases 2048]
set tags [distinct_tags 2]
set offset [rng::below 1900]
set events [simulate_events [cut $reference $offset] $pore 3]
set windows {}
foreach start [list [rng::below 1900] $offset [rng::below 1900] $offset [rng::below 1900]] reference_position {100 200 300 400 500} {
    lappend windows [window [cut $reference $start] $reference_position]
}
set chunks [list [chunk [lindex $tags 0] $events $windows]]
set offset [rng::below 1900]
set events [simulate_events [cut $reference $offset] $pore 0]
set windows {}
foreach start [list [rng::below 1900] [rng::below 1900] $offset $offset] reference_position {600 700 800 900} {
    lappend windows [window [cut $reference $start] $reference_position]
}
lappend chunks [chunk [lindex $tags 1] $events $windows]
write_case equal_scores $seed $pore {1 3 7} 3000 $chunks

# Empty chunks
# Two empty chunks between ordinary ones.
set seed 3
rng::seed $seed
set pore [realistic_pore]
set reference [random_bases 2048]
set tags [distinct_tags 4]
set chunks {}
foreach c {0 1 2 3} count {3 0 0 2} {
    if {$count == 0} {
        lappend chunks [chunk [lindex $tags $c] [uniform_events] [list [empty_window]]]
        continue
    }
    set offset [rng::below 1900]
    set events [simulate_events [cut $reference $offset] $pore [rng::below 8]]
    set windows [list [window [cut $reference $offset] $offset]]
    for {set w 1} {$w < $count} {incr w} {
        set start [rng::below 1900]
        lappend windows [window [cut $reference $start] $start]
    }
    lappend chunks [chunk [lindex $tags $c] $events $windows]
}
write_case empty_chunk $seed $pore {1 3 7} 3000 $chunks

# Largest score
# Every emission and every transition costs 255, so each path costs
# 256 * 255 + 255 * 255 = 130305 and each event minimum is 510.
# The threshold equals that score, so the match decision sits on its boundary.
set seed 4
rng::seed $seed
set pore {}
for {set k 0} {$k < 4096} {incr k} {
    lappend pore [expr {([rng::below 0x800] << 4) | (2 + [rng::below 14])}]
}
set tags [distinct_tags 2]
set bases [random_bases 101]
set chunks [list [chunk [lindex $tags 0] [constant_events 0xFFFF] \
    [list [window $bases 0] [window [random_bases 101] 1]]]]
lappend chunks [chunk [lindex $tags 1] [simulate_events $bases $pore 0] \
    [list [window [random_bases 101] 2] [window $bases 3]]]
write_case large_score $seed $pore {255 255 255} 130305 $chunks

# Largest metric
# Position 0 always costs 255 and stays cost 255, while steps and skips are
# free and every other position costs 0. Position 0 then ends 89505 above
# the previous event minimum, which needs all 17 bits of the metric.
set seed 5
rng::seed $seed
while 1 {
    set bases [random_bases 101]
    set first [fvit::kmer $bases 0]
    set unique 1
    for {set p 1} {$p < 96} {incr p} {
        if {[fvit::kmer $bases $p] == $first} {
            set unique 0
        }
    }
    if {$unique} {
        break
    }
}
set pore [lrepeat 4096 0]
lset pore $first 0xFFFF
set tags [distinct_tags 2]
set chunks [list [chunk [lindex $tags 0] [constant_events 0] [list [window $bases 0]]]]
lappend chunks [chunk [lindex $tags 1] [constant_events 0xFFFF] [list [window $bases 0]]]
write_case large_metric $seed $pore {255 0 0} 41054 $chunks

# Small random cases
# Random tables, costs and events, with random bits in the ignored fields.
# The threshold equals the best score of chunk 0.
foreach seed {11 12 13 14} name {random_0 random_1 random_2 random_3} {
    rng::seed $seed
    set pore [random_pore]
    switch $name {
        random_0 {set costs [list [rng::below 16] [rng::below 16] [rng::below 16]]}
        random_2 {set costs {0 0 0}}
        default {set costs [list [rng::below 256] [rng::below 256] [rng::below 256]]}
    }
    set count [expr {1 + [rng::below 3]}]
    set tags [distinct_tags $count]
    set chunks {}
    for {set c 0} {$c < $count} {incr c} {
        set windows {}
        set size [expr {1 + [rng::below 4]}]
        for {set w 0} {$w < $size} {incr w} {
            lappend windows [window [random_bases 101] [rng::bits 32] [rng::bits 4]]
        }
        if {[rng::below 2]} {
            set events [uniform_events]
        } else {
            set source [dict get [lindex $windows [rng::below $size]] bases]
            set events [simulate_events $source $pore [rng::below 96]]
        }
        lappend chunks [chunk [lindex $tags $c] $events $windows [rng::bits 48]]
    }
    set first [lindex $chunks 0]
    set aligned [fvit::align_chunk [dict get $first tag] [dict get $first events] \
        [dict get $first windows] $costs 0 $pore]
    set threshold [expr {([dict get $aligned result] >> 24) & 0x1FFFF}]
    write_case $name $seed $pore $costs $threshold $chunks
}
