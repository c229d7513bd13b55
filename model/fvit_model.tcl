# Ferrierite-VIT reference model

namespace eval fvit {
    variable positions 96

    variable K {1024 861 724 609 512 431 362 304 256 215 181 152 128 108 91 76}
    variable L {0 0 1 1 1 2 2 2 3 3 3 4 4 5 5 5}

    variable metric_limit [expr {1 << 17}]
    variable stored_limit [expr {1 << 18}]
    variable score_ones 0x1FFFF
}

# Emission

proc fvit::emission {x entry} {
    variable K
    variable L
    set mean [expr {$entry >> 4}]
    set spread [expr {$entry & 15}]
    set d [expr {abs($x - ($mean << 4))}]
    set z [expr {($d * [lindex $K $spread]) >> 12}]
    if {$z > 255} {
        set z 255
    }
    set e [expr {(($z * $z) >> 8) + [lindex $L $spread]}]
    if {$e > 255} {
        set e 255
    }
    return $e
}

proc fvit::kmer {bases p} {
    set k 0
    foreach base [lrange $bases $p [expr {$p + 5}]] {
        set k [expr {($k << 2) | $base}]
    }
    return $k
}

proc fvit::window_entries {bases pore_model} {
    variable positions
    set entries {}
    for {set p 0} {$p < $positions} {incr p} {
        lappend entries [lindex $pore_model [kmer $bases $p]]
    }
    return $entries
}

# Emission costs as a list of rows, one row of positions per event.
proc fvit::emission_rows {events entries} {
    set rows {}
    foreach x $events {
        set row {}
        foreach entry $entries {
            lappend row [emission $x $entry]
        }
        lappend rows $row
    }
    return $rows
}

# Normalized recurrence

# Metrics are kept the way the lane stores them. Event m writes
# S[m][p] = a[m][p] + n[m], and n[m] is subtracted only as event m + 1 reads
# them. The sizes come from the emission rows, so a small trellis can be
# worked by hand with the same code that scores a full window.
proc fvit::viterbi {rows costs} {
    variable metric_limit
    variable stored_limit
    lassign $costs stay step skip

    set previous [lindex $rows 0]
    set positions [llength $previous]
    set minima [list 0]
    set metrics [list $previous]
    set stored [list $previous]
    set decisions [list [lrepeat $positions 0]]
    set max_metric [tcl::mathfunc::max {*}$previous]
    set max_stored $max_metric

    foreach row [lrange $rows 1 end] {
        set n [tcl::mathfunc::min {*}$previous]
        set current {}
        set written {}
        set moves {}
        for {set p 0} {$p < $positions} {incr p} {
            # Strict compares keep the earlier move on a tie (stay, then step, then skip).
            set best [expr {[lindex $previous $p] + $stay}]
            set move 0
            if {$p >= 1} {
                set candidate [expr {[lindex $previous $p-1] + $step}]
                if {$candidate < $best} {
                    set best $candidate
                    set move 1
                }
            }
            if {$p >= 2} {
                set candidate [expr {[lindex $previous $p-2] + $skip}]
                if {$candidate < $best} {
                    set best $candidate
                    set move 2
                }
            }
            set value [expr {$best + [lindex $row $p]}]
            lappend written $value
            lappend current [expr {$value - $n}]
            lappend moves $move
        }
        lappend minima $n
        lappend metrics $current
        lappend stored $written
        lappend decisions $moves
        set max_metric [tcl::mathfunc::max $max_metric {*}$current]
        set max_stored [tcl::mathfunc::max $max_stored {*}$written]
        set previous $current
    }

    # End and traceback
    set final_minimum [tcl::mathfunc::min {*}$previous]
    set end [lsearch -exact $previous $final_minimum]
    set score [expr {[tcl::mathop::+ {*}$minima] + $final_minimum}]
    set p $end
    set path [list $p]
    for {set m [expr {[llength $rows] - 1}]} {$m >= 1} {incr m -1} {
        set p [expr {$p - [lindex $decisions $m $p]}]
        lappend path $p
    }

    # Width checks
    set max_minimum [tcl::mathfunc::max {*}$minima]
    if {$max_metric >= $metric_limit || $score >= $metric_limit} {
        error "model: metric $max_metric or score $score does not fit 17 bits"
    }
    if {$max_stored >= $stored_limit} {
        error "model: stored metric $max_stored does not fit 18 bits"
    }
    if {$max_minimum > 510} {
        error "model: event minimum $max_minimum is above 510"
    }

    return [dict create score $score start $p end $end minima $minima \
        metrics $metrics stored $stored decisions $decisions \
        path [lreverse $path] max_metric $max_metric max_stored $max_stored \
        max_minimum $max_minimum]
}

# Plain dynamic programme with no normalization and the same tie rules.
proc fvit::plain_viterbi {rows costs} {
    lassign $costs stay step skip
    set previous [lindex $rows 0]
    set positions [llength $previous]
    foreach row [lrange $rows 1 end] {
        set current [list [expr {[lindex $previous 0] + $stay + [lindex $row 0]}]]
        lappend current [expr {min([lindex $previous 1] + $stay, [lindex $previous 0] + $step) \
            + [lindex $row 1]}]
        for {set p 2} {$p < $positions} {incr p} {
            lappend current [expr {min([lindex $previous $p] + $stay, [lindex $previous $p-1] + $step, \
                [lindex $previous $p-2] + $skip) + [lindex $row $p]}]
        }
        set previous $current
    }
    set score [tcl::mathfunc::min {*}$previous]
    return [list $score [lsearch -exact $previous $score]]
}

# Every alignment is checked against the plain programme, so that a fault in
# the normalization stops the model instead of producing expected results.
proc fvit::align {rows costs} {
    set result [viterbi $rows $costs]
    lassign [plain_viterbi $rows $costs] score end
    if {$score != [dict get $result score] || $end != [dict get $result end]} {
        error "model: normalized score [dict get $result score] at [dict get $result end]\
            differs from the plain minimum $score at $end"
    }
    return $result
}

proc fvit::align_window {bases events costs pore_model} {
    set rows [emission_rows $events [window_entries $bases $pore_model]]
    return [align $rows $costs]
}

# Chunk result

# A window is a dict with bases, reference and empty. An empty window
# is the only window of its chunk and is never aligned.
proc fvit::align_chunk {tag events windows costs threshold pore_model} {
    variable score_ones
    set window_results {}
    set best_score $score_ones
    set best_start 0
    set best_index 0
    set aligned 0
    set empty 0
    set index 0
    foreach window $windows {
        if {[dict get $window empty]} {
            set empty 1
            lappend window_results [dict create score $score_ones start 0]
            incr index
            continue
        }
        set result [align_window [dict get $window bases] $events $costs $pore_model]
        set score [dict get $result score]
        lappend window_results [dict create score $score start [dict get $result start] \
            end [dict get $result end] max_metric [dict get $result max_metric] \
            max_stored [dict get $result max_stored] max_minimum [dict get $result max_minimum]]
        if {$aligned == 0 || $score < $best_score} {
            set best_score $score
            set best_start [dict get $result start]
            set best_index $index
        }
        incr aligned
        incr index
    }
    set match [expr {!$empty && $best_score <= $threshold}]
    set word [result_word $tag $match $empty 0 $best_score $best_start $best_index $aligned]
    return [dict create result $word windows $window_results]
}

# Bus words

proc fvit::result_word {tag match empty error score start index count} {
    return [expr {($tag & 0xFFFF) | ($match << 16) | ($empty << 17) | ($error << 18) \
        | (($score & 0x1FFFF) << 24) | (($start & 0x7F) << 41) \
        | (($index & 0xFF) << 48) | (($count & 0xFF) << 56)}]
}

proc fvit::window_result_word {score start} {
    return [expr {($score & 0x1FFFF) | (($start & 0x7F) << 17)}]
}

proc fvit::costs_word {costs} {
    lassign $costs stay step skip
    return [expr {($skip << 16) | ($step << 8) | $stay}]
}

proc fvit::event_beats {tag events {header_fill 0}} {
    set beats [list [expr {($header_fill << 16) | ($tag & 0xFFFF)}]]
    for {set i 0} {$i < 64} {incr i} {
        set beat 0
        for {set j 3} {$j >= 0} {incr j -1} {
            set beat [expr {($beat << 16) | [lindex $events [expr {4 * $i + $j}]]}]
        }
        lappend beats $beat
    }
    return $beats
}

proc fvit::window_beats {bases tag reference last empty {fill 0}} {
    set low 0
    for {set i 63} {$i >= 0} {incr i -1} {
        set low [expr {($low << 2) | [lindex $bases $i]}]
    }
    set high 0
    for {set i 100} {$i >= 64} {incr i -1} {
        set high [expr {($high << 2) | [lindex $bases $i]}]
    }
    set high [expr {$high | (($tag & 0xFFFF) << 74) | (($reference & 0xFFFFFFFF) << 90) \
        | ($last << 122) | ($empty << 123) | (($fill & 0xF) << 124)}]
    return [list $low $high]
}

proc fvit::decode_events {beats} {
    set tag [expr {[lindex $beats 0] & 0xFFFF}]
    set events {}
    foreach beat [lrange $beats 1 64] {
        for {set j 0} {$j < 4} {incr j} {
            lappend events [expr {($beat >> (16 * $j)) & 0xFFFF}]
        }
    }
    return [list $tag $events]
}

proc fvit::decode_window {low high} {
    set bases {}
    for {set i 0} {$i < 64} {incr i} {
        lappend bases [expr {($low >> (2 * $i)) & 3}]
    }
    for {set i 0} {$i < 37} {incr i} {
        lappend bases [expr {($high >> (2 * $i)) & 3}]
    }
    return [dict create bases $bases tag [expr {($high >> 74) & 0xFFFF}] \
        reference [expr {($high >> 90) & 0xFFFFFFFF}] \
        last [expr {($high >> 122) & 1}] empty [expr {($high >> 123) & 1}]]
}

# Hex files

proc fvit::write_hex {path digits values generator} {
    set file [open $path w]
    puts $file "// Generated by $generator"
    foreach value $values {
        puts $file [format %0${digits}llx $value]
    }
    close $file
}

proc fvit::read_hex {path} {
    set file [open $path r]
    set values {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} {
            continue
        }
        lappend values [expr {"0x$line"}]
    }
    close $file
    return $values
}
