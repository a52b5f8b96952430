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
    file mkdir $reports
    detailed_route -output_drc $reports/drc_$report_name.rpt -droute_end_iter $::detail_route_iterations -or_seed 1 \
        -verbose 1
    check_antennas -report_file $reports/antennas_$report_name.rpt
}

# Worst hold slack of the mode at each of its corners, in ns.
proc report_corner_hold {mode label} {
    foreach corner [mode_corners $mode] {
        set worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        set slack [expr {[llength $worst] ? [format %.4f [expr {[[lindex $worst 0] slack] * 1e9}]] : "none"}]
        puts "eco: $label, worst hold slack at $corner $slack ns"
    }
}

# repair_timing -hold can stop short of its margin (RSZ-0064). Each endpoint still under the margin at any
# corner gets a delay cell beside its pin, the smallest in eco_delay_cells that brings it to the margin. A
# larger cell is tried only while the pin keeps positive setup slack, and an endpoint that no cell brings to
# the margin is listed, as is a port.
proc mend_hold {mode margin} {
    set pins {}
    foreach corner [mode_corners $mode] {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 \
                          -slack_max $margin] {
            lappend pins [$path pin]
        }
    }
    set mended 0
    set short 0
    foreach pin [lsort -unique $pins] {
        set hold [get_property $pin slack_min]
        if {$hold >= $margin} continue
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            incr short
            puts [format "eco: port %s hold %.4f ns, not mended" $name $hold]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr ::hold_cells
        insert_buffer -buffer_cell [lindex $::eco_delay_cells 0] -load_pins $pin -location [list [dbu $x] [dbu $y]] \
            -buffer_name eco_hold_$::hold_cells -net_name eco_hold_net_$::hold_cells
        set net [get_nets -of_objects $pin]
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set kept [lindex $::eco_delay_cells 0]
        foreach master [lrange $::eco_delay_cells 1 end] {
            if {[get_property $pin slack_min] >= $margin} break
            replace_cell $cell $master
            set setup [get_property $pin slack_max]
            if {[string is double -strict $setup] && $setup < 0} {
                replace_cell $cell $kept
                break
            }
            set kept $master
        }
        set after [get_property $pin slack_min]
        if {$after < $margin} { incr short }
        incr mended
        puts [format "eco: %s hold %.4f to %.4f ns through %s, setup slack %s ns" $name $hold $after $kept \
            [get_property $pin slack_max]]
    }
    puts "eco: $mended endpoints given a delay cell, $short of them still under $margin ns"
}
set hold_cells 0

# A diode that guards a macro pin must stay beside it. Legalization after a repair round moved such diodes
# out of the full pin channels of the input macros, up to 290 um away (run r13), which put 170 fF on macro
# outputs that allow 64 fF. They are locked for the legalizer, so that the new cells move instead.
proc lock_macro_diodes {status} {
    set count 0
    foreach macro [macros] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] getName] ne $::antenna_cell} continue
                $inst setPlacementStatus $status
                incr count
            }
        }
    }
    puts "eco: $count macro pin diodes set $status"
}

# A decap carries no signal, so an ECO cell may take its place. Every decap that a new or resized cell
# overlaps is taken out before legalization, which would otherwise push the cell away from where repair put it.
proc release_decaps {} {
    set bucket [um 20]
    set decaps [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $::decap_cells} continue
        set box [$inst getBBox]
        for {set key [expr {[$box xMin] / $bucket}]} {$key <= [$box xMax] / $bucket} {incr key} {
            dict lappend decaps "[$box yMin] $key" $inst
        }
    }
    set released {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getName] in $::decap_cells || [$master getName] in $::filler_cells} continue
        set box [$inst getBBox]
        for {set key [expr {[$box xMin] / $bucket}]} {$key <= [$box xMax] / $bucket} {incr key} {
            if {![dict exists $decaps "[$box yMin] $key"]} continue
            foreach decap [dict get $decaps "[$box yMin] $key"] {
                set other [$decap getBBox]
                if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} { lappend released $decap }
            }
        }
    }
    set released [lsort -unique $released]
    foreach decap $released { odb::dbInst_destroy $decap }
    puts "eco: [llength $released] decap cells released under new or resized cells"
}
