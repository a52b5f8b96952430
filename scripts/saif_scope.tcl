# Keeps one top-level instance of a SAIF file written by Verilator, which also lists the bench's packages
# as top-level instances that the timer cannot read. Usage: tclsh saif_scope.tcl IN OUT TOP
lassign $argv in_file out_file top

set in [open $in_file r]
set out [open $out_file w]
set section header
set kept 0
while {[gets $in line] >= 0} {
    # Verilator writes each top-level instance at an indent of one space.
    if {[regexp {^ \(INSTANCE (\S+)} $line -> name]} {
        set section [expr {$name eq $top ? "keep" : "drop"}]
        if {$section eq "keep"} {
            incr kept
        }
    }
    if {$section ne "drop"} {
        puts $out $line
    }
}
close $in
if {$section eq "drop"} {
    puts $out ")"
}
close $out
if {$kept != 1} {
    puts stderr "saif_scope: found $kept instances named $top in $in_file"
    exit 1
}
