# EAST BAND CELLS
set lanes_per_error_register 6     ;# feedback lanes behind each of the combiner's error registers
set south_fence_cells {u_core/u_outbuf/*}
set north_fence_cells {u_core/u_spi/* u_core/u_mbist/*}
set band_unfenced_cells {u_core/u_outbuf/u_mem_*}  ;# memory wrappers, at their macros' pins in the channel

# Placed macros of one unit of the core, found by instance name.
proc unit_macros {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_core/$unit/* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no macro of $unit in the database" }
    return $found
}

# REGIONS
# Boxes are in database units. The side bands reach a halo beyond the input and output macros, the north
# strip a halo below the profile macro and the south strip a halo above the save macro. The middle is split
# halfway between the bands.
proc region_boxes {} {
    global macro_halo
    set core [[ord::get_db_block] getCoreArea]
    set left [$core xMin]
    set bottom [$core yMin]
    set right [$core xMax]
    set top [$core yMax]
    set halo [ord::microns_to_dbu $macro_halo]

    set west $left
    foreach inst [unit_macros u_inbuf] { set west [expr {max($west, [[$inst getBBox] xMax] + $halo)}] }
    set east $right
    foreach inst [unit_macros u_outbuf] { set east [expr {min($east, [[$inst getBBox] xMin] - $halo)}] }
    set north $top
    foreach inst [unit_macros u_sync_prof] { set north [expr {min($north, [[$inst getBBox] yMin] - $halo)}] }
    set south $bottom
    foreach inst [unit_macros u_reloc] { set south [expr {max($south, [[$inst getBBox] yMax] + $halo)}] }
    set middle [expr {($west + $east) / 2}]

    return [list \
        "centre" [list $middle $south $east $north] \
        "centre-west" [list $west $south $middle $north] \
        "east band" [list $east $bottom $right $top] \
        "west band" [list $left $bottom $west $top] \
        "north-west" [list $west $north $middle $top] \
        "north-east" [list $middle $north $east $top] \
        "south centre" [list $west $bottom $east $south]]
}

# Share of the full-load power of each region, from the table that make decap-regions writes.
proc decap_shares {} {
    set shares [dict create]
    set channel [open $::decap_region_power]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match region\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            close $channel
            error "unparsed line in $::decap_region_power: $line"
        }
        dict set shares [lindex $fields 0] [lindex $fields 2]
    }
    close $channel
    set regions [dict keys [region_boxes]]
    if {[lsort [dict keys $shares]] ne [lsort $regions]} {
        error "$::decap_region_power names the regions [dict keys $shares], the floorplan $regions"
    }
    return $shares
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

proc row_boxes {} {
    return [lmap row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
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

# Row area, standard-cell area and cell area by unit of every region, in square microns. A cell counts
# where its centre is.
proc region_densities {} {
    set regions [region_boxes]
    set rows [row_boxes]
    set square [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set result {}
    dict for {name box} $regions {
        set free 0
        foreach row $rows { incr free [overlap $box $row] }
        dict set result $name [dict create box $box free [expr {$free / $square}] used 0.0 units {}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [expr {wide([$master getWidth]) * [$master getHeight] / $square}]
        dict for {name region} $result {
            if {![inside $x $y [dict get $region box]]} continue
            dict set result $name used [expr {[dict get $region used] + $area}]
            set units [dict get $region units]
            dict incr units [unit_of [$inst getName]] [expr {round($area)}]
            dict set result $name units $units
            break
        }
    }
    return $result
}

# EAST BAND FENCES
# The six feedback lanes behind the combiner's last error register go to the east band, so that one error
# bus crosses to it. They are the lanes furthest along the decision history, while lane 0 takes the newest
# decision and closes the one-symbol loop with the combiner in the centre. The output macros split the band,
# and a lane free to spread over both ends gets its control broadcast routed a millimetre around them. So
# the earlier half of these lanes is fenced below the macros with the output buffer's FIFO and launch
# registers, and the later half above them with the register port and memory BIST, under the SPI pads. The
# output buffer's memory wrappers stay unfenced, because their macros' pins face the channel between the
# macros. Returns the cells of each fence, the band's unfenced cells and a description.
proc east_band_members {} {
    global lanes_per_error_register south_fence_cells north_fence_cells band_unfenced_cells
    set lanes {}
    set members [dict create south {} north {} unfenced {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set name [$inst getName]
        if {[regexp {^u_core/u_equalizer/g_dfe\\?\[(\d+)\\?\]\.} $name -> lane]} {
            dict lappend lanes $lane $inst
            continue
        }
        foreach part {unfenced north south} patterns [list $band_unfenced_cells $north_fence_cells $south_fence_cells] {
            if {[matches $name $patterns]} {
                dict lappend members $part $inst
                break
            }
        }
    }
    dict for {part cells} $members {
        if {![llength $cells]} { error "no cells for the east band's $part part in the database" }
    }
    if {![dict size $lanes]} { error "no feedback lanes in the database" }

    set count [expr {[tcl::mathfunc::max {*}[dict keys $lanes]] + 1}]
    set first [expr {($count - 1) / $lanes_per_error_register * $lanes_per_error_register}]
    set split [expr {$first + ($count - $first + 1) / 2}]
    foreach lane [dict keys $lanes] {
        if {$lane >= $split} {
            dict lappend members north {*}[dict get $lanes $lane]
        } elseif {$lane >= $first} {
            dict lappend members south {*}[dict get $lanes $lane]
        }
    }
    set short {u_core/ {} /* {}}
    dict set members contents "feedback lanes $first to [expr {$split - 1}] and [string map $short $south_fence_cells]\
        below the output macros, lanes $split to [expr {$count - 1}] and [string map $short $north_fence_cells] above\
        them, [string map $short $band_unfenced_cells] between them"
    return $members
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        incr area [expr {wide([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    return $area
}

# Global placement spreads a group over the bounding box of its region, takes any macro inside it for free
# space and counts every placement blockage against every group. So no fence may reach past a macro, and
# each is a run of the band's rows either below or above the output macros. The channel between the macros
# and enough rows next to them stay outside the fences, for the memory wrappers at the placement density.
proc fence_boxes {band} {
    global macro_halo place_density
    lassign $band x0 y0 x1 y1
    set halo [ord::microns_to_dbu $macro_halo]
    set macro_bottom $y1
    set macro_top $y0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {[$box xMax] + $halo <= $x0 || [$box xMin] - $halo >= $x1} continue
        set macro_bottom [expr {min($macro_bottom, [$box yMin] - $halo)}]
        set macro_top [expr {max($macro_top, [$box yMax] + $halo)}]
    }

    set rows {}
    foreach row [row_boxes] {
        lassign $row left bottom right top
        set left [expr {max($left, $x0)}]
        set right [expr {min($right, $x1)}]
        if {$left < $right && $bottom >= $y0 && $top <= $y1} { lappend rows [list $left $bottom $right $top] }
    }
    set between 0
    foreach row $rows {
        if {[lindex $row 1] >= $macro_bottom && [lindex $row 3] <= $macro_top} { incr between [overlap $row $row] }
    }
    set unfenced_area [cell_area [dict get [east_band_members] unfenced]]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set reserve [expr {max(0.0, $unfenced_area / $place_density - $between) / 2 / ($x1 - $x0)}]
    set reserve [expr {int(ceil($reserve / $row_height)) * $row_height}]
    puts [format "east band: %.1f um of rows kept free below and above the output macros" \
        [ord::dbu_to_microns $reserve]]

    set parts [dict create south {} north {}]
    foreach row [lsort -integer -index 1 $rows] {
        lassign $row left bottom right top
        if {$top <= $macro_bottom - $reserve} {
            set part south
        } elseif {$bottom >= $macro_top + $reserve} {
            set part north
        } else {
            continue
        }
        set boxes [dict get $parts $part]
        set last [lindex $boxes end]
        if {[llength $last] && [lindex $last 0] == $left && [lindex $last 2] == $right && [lindex $last 3] == $bottom} {
            lset boxes end 3 $top
        } else {
            lappend boxes $row
        }
        dict set parts $part $boxes
    }
    dict for {part boxes} $parts {
        if {![llength $boxes]} { error "the east band has no rows for its $part fence" }
    }
    return $parts
}

proc fence_east_band {} {
    set block [ord::get_db_block]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set members [east_band_members]
    puts "east band: [dict get $members contents]"

    dict for {part boxes} [fence_boxes [dict get [region_boxes] "east band"]] {
        set region [odb::dbRegion_create $block east_$part]
        $region setRegionType EXCLUSIVE
        set free 0
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
            incr free [overlap $box $box]
        }
        set group [odb::dbGroup_create $region east_$part]
        foreach inst [dict get $members $part] {
            $group addInst $inst
        }
        set area [cell_area [dict get $members $part]]
        puts [format "east_%s fence: %d boxes, %d cells, %.0f um2 in %.0f um2 of rows (%.1f%%)" $part \
            [llength $boxes] [llength [dict get $members $part]] [expr {$area / $square}] [expr {$free / $square}] \
            [expr {100.0 * $area / $free}]]
    }
}

# Buffers that later stages add (repair, scan enables, clock tree) join no group, and legalization would push
# every one of them out of a fence. The fences are dropped once global placement has placed the band's cells,
# and detailed placement then moves those only locally.
proc drop_fences {} {
    set block [ord::get_db_block]
    foreach part {south north} {
        set region [$block findRegion east_$part]
        if {$region eq "NULL"} { error "no east_$part fence to drop" }
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# Percentage of the area of the band's own cells that lies in it, and a description of those cells.
proc east_band_share {} {
    set band [dict get [region_boxes] "east band"]
    set members [east_band_members]
    set total 0
    set inside 0
    foreach inst [concat [dict get $members south] [dict get $members north] [dict get $members unfenced]] {
        set box [$inst getBBox]
        set area [expr {wide([$box getDX]) * [$box getDY]}]
        incr total $area
        if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $band]} {
            incr inside $area
        }
    }
    return [list [dict get $members contents] [expr {$total ? 100.0 * $inside / $total : 0.0}]]
}

# REPORT
proc region_report {} {
    set lines [list [format "%-13s %12s %12s %8s  %s" region free_um2 cells_um2 density "largest units (um2)"]]
    dict for {name region} [region_densities] {
        set free [dict get $region free]
        set used [dict get $region used]
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $region units]]
        set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        lappend lines [format "%-13s %12.0f %12.0f %7.1f%%  %s" $name $free $used $density [lrange $ranked 0 7]]
    }
    lassign [east_band_share] contents share
    lappend lines [format "east band holds %.1f%% of the cell area of %s" $share $contents]
    return [join $lines \n]
}

proc report_regions {file} {
    file mkdir [file dirname $file]
    set text [region_report]
    set f [open $file w]
    puts $f $text
    close $f
    puts $text
}
