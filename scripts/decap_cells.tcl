# Usage: tclsh scripts/decap_cells.tcl DECK OUTPUT_DIR
lassign $argv deck folder
set deck [file normalize $deck]
set folder [file normalize $folder]
set cells {sg13g2_decap_8 sg13g2_decap_4}
set supplies {1.2 1.08}

# SIMULATION
# ngspice reads the kit's .spiceinit from the folder it runs in, and that file finds the models through PDK.
file mkdir $folder
file copy -force $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $folder/.spiceinit
set ::env(PDK) ihp-sg13g2
set log $folder/decap_cells.log
cd $folder
if {[catch {exec timeout 300 ngspice -b $deck > $log 2>@1} message]} {
    puts "FAIL ngspice: $message (see $log)"
    exit 1
}

# RESULTS
# A cell line holds the supply, the cell's capacitance, the capacitance of its NMOS and PMOS alone, their
# channel resistances and the cell's leakage.
set results {}
set channel [open $log]
while {[gets $channel line] >= 0} {
    if {![string match "cell *" $line]} continue
    set fields [lrange $line 1 end]
    if {[llength $fields] != 8} {
        puts "FAIL unparsed line: $line"
        exit 1
    }
    foreach value [lrange $fields 1 end] {
        if {![string is double -strict $value] || $value <= 0} {
            puts "FAIL unparsed line: $line"
            exit 1
        }
    }
    lassign $fields cell supply
    dict set results $cell [format %.2f $supply] [lrange $fields 2 end]
}
close $channel

# The channel is contacted at both ends, so its distributed resistance acts as a twelfth of the DC figure.
# The two devices are in parallel, each weighted by the square of its share of the capacitance.
set report $folder/decap_cells.txt
set out [open $report w]
set header [format "%-15s %8s %15s %8s %8s %11s %9s %11s" \
    cell supply_v capacitance_ff nmos_ff pmos_ff series_ohm tau_ps leakage_na]
puts $out $header
puts $header
set missing {}
foreach cell $cells {
    foreach supply $supplies {
        set key [format %.2f $supply]
        if {![dict exists $results $cell $key]} {
            lappend missing "$cell at $supply V"
            continue
        }
        lassign [dict get $results $cell $key] capacitance nmos pmos nmos_ohm pmos_ohm leakage
        set series [expr {($nmos_ohm / 12 * $nmos ** 2 + $pmos_ohm / 12 * $pmos ** 2) / ($nmos + $pmos) ** 2}]
        set line [format "%-15s %8.2f %15.2f %8.2f %8.2f %11.0f %9.1f %11.3f" $cell $supply \
            [expr {$capacitance * 1e15}] [expr {$nmos * 1e15}] [expr {$pmos * 1e15}] $series \
            [expr {$series * $capacitance * 1e12}] [expr {$leakage * 1e9}]]
        puts $out $line
        puts $line
    }
}
close $out
if {[llength $missing]} {
    puts "FAIL no result for [join $missing {, }] in $log"
    exit 1
}
puts "decap_cells: $report"
