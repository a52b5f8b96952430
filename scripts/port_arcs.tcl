if {$argc < 1 || $argc > 2} {
    puts stderr "usage: tclsh scripts/port_arcs.tcl LIBERTY \[LOAD_PF\]"
    exit 2
}
set liberty [lindex $argv 0]
set load [expr {$argc == 2 ? [lindex $argv 1] : 10.0}]

proc interpolate {index values x} {
    if {$x < [lindex $index 0] || $x > [lindex $index end]} {
        error "load $x pF is outside the table's [lindex $index 0] to [lindex $index end] pF"
    }
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
        set low [lindex $index $i]
        set high [lindex $index $i+1]
        if {$x <= $high} {
            set fraction [expr {($x - $low) / ($high - $low)}]
            return [expr {[lindex $values $i] + $fraction * ([lindex $values $i+1] - [lindex $values $i])}]
        }
    }
}

proc numbers {text} {
    return [lmap value [split [string map {" " ""} $text] ,] { expr {double($value)} }]
}

set f [open $liberty r]
set text [read $f]
close $f

# PINS
# write_timing_model puts each pin in a block of its own, with one timing group for each related clock edge.
set starts [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\)} $text]
if {![llength $starts]} {
    puts stderr "port_arcs: no pin in $liberty"
    exit 1
}
puts [format "%-16s %-10s %-14s %9s %9s" port clock edge rise_ns fall_ns]
set count 0
for {set i 0} {$i < [llength $starts]} {incr i 2} {
    set from [lindex $starts $i 0]
    set to [expr {$i + 2 < [llength $starts] ? [lindex $starts $i+2 0] : [string length $text]}]
    set block [string range $text $from $to]
    if {![regexp {pin\("([^"]+)"\) \{\s*direction : (\w+);} $block -> pin direction]} {
        puts stderr "port_arcs: a pin without a direction at offset $from"
        exit 1
    }
    if {$direction ne "output"} continue
    foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $block] {
        if {![regexp {related_pin : "([^"]+)"} $timing -> clock]
            || ![regexp {timing_type : (\w+)} $timing -> edge]} {
            puts stderr "port_arcs: $pin has a timing group without a related pin or type"
            exit 1
        }
        set delays {}
        foreach kind {cell_rise cell_fall} {
            set pattern [format {%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $kind]
            if {![regexp $pattern $timing -> index values]} {
                puts stderr "port_arcs: $pin ($clock $edge) has no $kind table"
                exit 1
            }
            lappend delays [format %.3f [interpolate [numbers $index] [numbers $values] $load]]
        }
        puts [format "%-16s %-10s %-14s %9s %9s" $pin $clock $edge {*}$delays]
        incr count
    }
}
puts "port_arcs: $count output arcs at $load pF from $liberty"
