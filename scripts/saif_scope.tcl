# Keeps one top-level instance of a SAIF file written by Verilator, which also lists the bench's packages
# as top-level instances that the timer cannot read, and cuts the file to the window that the harness
# printed in its run log. Usage: tclsh saif_scope.tcl IN OUT TOP LOG
lassign $argv in_file out_file top log_file

# WINDOW
set log [open $log_file r]
set window {}
while {[gets $log line] >= 0} {
    if {[regexp {^POWER WINDOW from (\d+) ps, (\d+) of \d+ clk cycles} $line -> start cycles]} {
        set window [list $start $cycles]
    } elseif {[string match "POWER FAIL*" $line]} {
        puts stderr "saif_scope: $log_file: $line"
        exit 1
    }
}
close $log
if {$window eq ""} {
    puts stderr "saif_scope: no POWER WINDOW line in $log_file"
    exit 1
}
lassign $window start cycles
if {$cycles == 0} {
    puts stderr "saif_scope: no clk cycle in the window from $start ps"
    exit 1
}

# Verilator counts the time before the SAIF was opened as low time of every bit, so that time leaves T0 and
# the duration. Transitions and T1 are counted from the opening only.
set in [open $in_file r]
set out [open $out_file w]
set section header
set kept 0
set duration 0
while {[gets $in line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        if {$duration <= $start} {
            puts stderr "saif_scope: duration $duration ps in $in_file ends before the window opens at $start ps"
            exit 1
        }
        set line "(DURATION [expr {$duration - $start}])"
    }

    # Verilator writes each top-level instance at an indent of one space.
    if {[regexp {^ \(INSTANCE (\S+)} $line -> name]} {
        set section [expr {$name eq $top ? "keep" : "drop"}]
        if {$section eq "keep"} {
            incr kept
        }
    }
    if {$section eq "drop"} {
        continue
    }
    if {$start > 0 && [regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head low tail]} {
        if {$low < $start} {
            puts stderr "saif_scope: T0 of $low ps is shorter than the $start ps before the window: $line"
            exit 1
        }
        set line "$head[expr {$low - $start}]$tail"
    }
    puts $out $line
}
close $in
if {$section eq "drop"} {
    puts $out ")"
}
close $out
if {$duration == 0} {
    puts stderr "saif_scope: no DURATION in $in_file"
    exit 1
}
if {$kept != 1} {
    puts stderr "saif_scope: found $kept instances named $top in $in_file"
    exit 1
}
