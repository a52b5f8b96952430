# Usage: tclsh swap_signals.tcl IN OUT SIGNAL SIGNAL
lassign $argv in_file out_file first second

set in [open $in_file r]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in

# The signal is the third column. Only the two rows change, so the table stays legal.
set found 0
set swapped {}
foreach line $lines {
    set fields [split $line ,]
    set signal [lindex $fields 2]
    if {$signal eq $first} {
        lset fields 2 $second
        incr found
    } elseif {$signal eq $second} {
        lset fields 2 $first
        incr found
    }
    lappend swapped [join $fields ,]
}
if {$found != 2} {
    error "swap_signals: $found rows of $in_file carry $first or $second, not 2"
}

set out [open $out_file w]
puts $out [join $swapped "\n"]
close $out
