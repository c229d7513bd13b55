# Verdict of a simulation run, held to signoff/pending
# tclsh scripts/run_result.tcl KEY EXIT_STATUS LOG

source [file join [file dirname [info script]] pending.tcl]
lassign $argv key status log

set stream [open $log]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set errors [lsearch -all -inline -regexp $lines {^(ERROR|Error|error)}]
set summary [expr {[llength $errors] ? [lindex $errors 0] : [lindex $lines end]}]
check_result $key [expr {$status == 0 && [llength $errors] == 0}] $summary
check_finish $key
