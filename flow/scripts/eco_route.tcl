# Where every cell stands and how many pins every net has before an ECO's edits, so that the wires of every
# net that the edits or the legalizer change can be taken out before the router runs again.
proc eco_snapshot {} {
    set ::placed_before [dict create]
    foreach inst [[block] getInsts] {
        dict set ::placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::pins_before [dict create]
    foreach net [[block] getNets] {
        dict set ::pins_before [$net getName] [llength [$net getITerms]]
    }
}

# Takes out the wires of the touched nets and of every net that lost or gained a pin or has a cell that
# moved, ends the incremental global route and routes the changed nets in detail.
proc eco_route {touched report_name} {
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set rerouted 0
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set stale [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] != [llength [$net getITerms]]}]
        foreach iterm [$net getITerms] {
            if {$stale} break
            set inst [$iterm getInst]
            set place [list {*}[$inst getLocation] [$inst getOrient]]
            set stale [expr {![dict exists $::placed_before [$inst getName]] || [dict get $::placed_before [$inst getName]] ne $place}]
        }
        if {$stale} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires of [llength [lsort -unique $touched]] touched and $rerouted more nets taken out for rerouting"

    global_route -end_incremental
    filler_placement $::filler_cells
    check_placement -verbose
    global_connect

    set reports $::build/reports/5_route
    detailed_route -output_drc $reports/drc_$report_name.rpt -droute_end_iter $::detail_route_iterations -or_seed 1 \
        -verbose 1
    check_antennas -report_file $reports/antennas_$report_name.rpt
}
