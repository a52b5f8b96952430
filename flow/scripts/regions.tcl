# Standard-cell density of each floorplan region, and the units that fill it.

proc region_boxes {} {
    global sram_wide sram_narrow macro_halo
    set core [[block] getCoreArea]
    set left [dbu [$core xMin]]
    set bottom [dbu [$core yMin]]
    set right [dbu [$core xMax]]
    set top [dbu [$core yMax]]
    set wide [[ord::get_db] findMaster $sram_wide]
    set narrow [[ord::get_db] findMaster $sram_narrow]
    set west [expr {$left + [dbu [$wide getWidth]] + $macro_halo}]
    set east [expr {$right - [dbu [$wide getWidth]] - $macro_halo}]
    set north [expr {$top - [dbu [$narrow getHeight]] - $macro_halo}]
    set south [expr {$bottom + [dbu [$narrow getHeight]] + $macro_halo}]
    set middle [expr {($west + $east) / 2.0}]
    return [list \
        "west band" [list $left $bottom $west $top] \
        "north-west" [list $west $north $middle $top] \
        "north-east" [list $middle $north $east $top] \
        "centre-west" [list $west $south $middle $north] \
        "centre" [list $middle $south $east $north] \
        "south centre" [list $west $bottom $east $south] \
        "east band" [list $east $bottom $right $top]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# A unit is the first level below the core, and inside the equalizer the lanes by kind and its other parts.
proc unit_of {name} {
    set parts [split $name /]
    if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} { return core }
    regsub {^u_} [lindex $parts 1] {} unit
    if {$unit eq "equalizer" && [llength $parts] > 3} {
        if {[regexp {^g_(ffe|dfe)} [lindex $parts 2] -> kind]} { return ${kind}_lanes }
        regsub {^u_} [lindex $parts 2] {} part
        return $part
    }
    return $unit
}

proc report_regions {file} {
    set regions [region_boxes]
    set free {}
    set used {}
    set units {}
    dict for {name box} $regions {
        set area 0.0
        foreach row [[block] getRows] {
            set r [$row getBBox]
            set area [expr {$area + [overlap $box [list [dbu [$r xMin]] [dbu [$r yMin]] [dbu [$r xMax]] [dbu [$r yMax]]]]}]
        }
        dict set free $name $area
        dict set used $name 0.0
        dict set units $name {}
    }
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set box [$inst getBBox]
        set x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
        set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        dict for {name region} $regions {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict set used $name [expr {[dict get $used $name] + $area}]
                dict update units $name found { dict incr found [unit_of [$inst getName]] [expr {round($area)}] }
                break
            }
        }
    }
    file mkdir [file dirname $file]
    set f [open $file w]
    puts $f [format "%-13s %12s %12s %8s  %s" region free_um2 cells_um2 density "largest units (um2)"]
    dict for {name box} $regions {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $units $name]]
        set density [expr {[dict get $free $name] > 0 ? 100.0 * [dict get $used $name] / [dict get $free $name] : 0.0}]
        puts $f [format "%-13s %12.0f %12.0f %7.1f%%  %s" $name [dict get $free $name] [dict get $used $name] \
            $density [lrange $ranked 0 7]]
    }
    close $f
    puts [exec cat $file]
}
