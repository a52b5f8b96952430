# Holds a placed database and the flow settings to the floorplan and scan targets.
# Usage: CHECK_DB=build/flow/3_place.odb openroad -exit scripts/check_floorplan.tcl
# CHECK_DB may also be a DEF, read over the kit's LEFs. CHECK_SETTINGS defaults to flow/settings.tcl.
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set floorplan_script flow/scripts/floorplan.tcl
set database $::env(CHECK_DB)
set failures 0

# TARGETS
# Utilization from the requirements' targets, the chains from their item 6 and the signal layers from item 7.
# Macro orientation and halo from the specification, section Floorplan. No setting of the flow moves them.
set target_utilization 53.0          ;# percent, standard cells and macros over the core
set target_chains 4
set target_layers {Metal1 Metal5}    ;# lowest and highest signal layer
set target_orientations {R0 MX}
set target_halo 40.0                 ;# um

proc verdict {item passed detail} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# The side of each port's pad, from the interface that the port belongs to.
proc port_side {name} {
    switch -regexp -- $name {
        {^in_} { return W }
        {^out_} { return E }
        {^(clk|rst_n|lock|spi_.*)$} { return N }
        {^(scan_.*|test_mode)$} { return S }
    }
    return ?
}

if {[catch {
    source $settings
    source flow/settings_route.tcl
    if {[file extension $database] eq ".def"} {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
        set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
        foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef \
                         $platform/bondpad_70x70.lef $srams/$sram_wide.lef $srams/$sram_narrow.lef] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
} message]} {
    puts "FAIL read           $database: $message"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# Routing level of a layer name, or -1 for a name that the kit does not route on.
proc level {name} {
    set layer [$::tech findLayer $name]
    return [expr {$layer eq "NULL" || [$layer getType] ne "ROUTING" ? -1 : [$layer getRoutingLevel]}]
}
set bottom_signal [level [lindex $target_layers 0]]
set top_signal [level [lindex $target_layers 1]]

# SETTINGS
# The floorplan stage sizes the core from core_utilization and asks scan_replace for its chain count, and
# the chain stage stitches scan_chain_count chains.
set floorplan_text ""
if {[catch {
    set channel [open $floorplan_script]
    set floorplan_text [read $channel]
    close $channel
} message]} {
    puts "FAIL read           $floorplan_script: $message"
    exit 1
}

set wrong {}
if {![regexp {/\s*\$core_utilization\M} $floorplan_text]} {
    lappend wrong "$floorplan_script does not size the core from core_utilization"
}
if {![string is double -strict $core_utilization] || abs(100.0 * $core_utilization - $target_utilization) > 1e-9} {
    lappend wrong "core_utilization is $core_utilization"
}
verdict util_setting [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : \
    "core_utilization $core_utilization, the core sized from it in $floorplan_script"}]

set wrong [lmap orientation $macro_orientations {
    if {$orientation in $target_orientations} continue
    set orientation
}]
if {![llength $macro_orientations]} { lappend wrong "none" }
verdict orient_setting [expr {![llength $wrong]}] [expr {[llength $wrong] ? \
    "macro_orientations holds [join $wrong {, }], not only [join $target_orientations { or }]" : \
    "macro_orientations {$macro_orientations}"}]

verdict halo_setting [expr {[string is double -strict $macro_halo] && $macro_halo >= $target_halo}] \
    "macro_halo $macro_halo um, at least $target_halo um"

set wrong {}
if {$scan_chain_count != $target_chains} { lappend wrong "scan_chain_count is $scan_chain_count" }
if {![regexp {set_dft_config\s[^\n]*-max_chains\s+(\S+)} $floorplan_text -> max_chains]} {
    lappend wrong "no set_dft_config -max_chains in $floorplan_script"
} elseif {[catch {subst $max_chains} max_chains] || $max_chains != $target_chains} {
    lappend wrong "$floorplan_script asks for $max_chains chains"
}
verdict chain_setting [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : \
    "scan_chain_count and the floorplan stage's -max_chains are $target_chains"}]

set wrong {}
foreach {name layers} [list signal_layers $signal_layers route_layers $route_layers] {
    if {[llength $layers] != 2} {
        lappend wrong "$name is {$layers}"
        continue
    }
    foreach layer $layers {
        set at [level $layer]
        if {$at < $bottom_signal || $at > $top_signal} { lappend wrong "$name holds $layer" }
    }
}
verdict layer_setting [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : \
    "signal_layers {$signal_layers} and route_layers {$route_layers} within [join $target_layers ..]"}]

set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
    }
}

# Filler and decap cells are physical, and no utilization or density counts them.
proc is_physical {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_fill* $name] || $name in $::decap_cells}]
}

# UTILIZATION
# The outline divides the scan netlist's cells and the macros by the target and rounds the core side up to
# whole rows, which lowers the figure by at most 0.21 points (one 3.78 um row on a side of about 1,870 um).
# Placement then adds repair buffers and the scan chains' link and enable buffers, which the outline does
# not count: 1.8 and 1.9 points on the placements of commits c751d4d and 34d5c14 (about 5% of the
# standard-cell area). The bound above leaves half a point for more repair, and a core sized at 54% would
# exceed it by about 0.2 points.
set utilization_below 0.25           ;# percentage points
set utilization_above 2.5
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_physical $inst]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
verdict utilization [expr {$measured >= $target_utilization - $utilization_below && \
    $measured <= $target_utilization + $utilization_above}] \
    [format "%.2f%% of the core (target %.0f%%, %.2f below to %.2f above)" $measured $target_utilization \
    $utilization_below $utilization_above]

# MACROS
set expected [dict create $sram_wide 6 $sram_narrow 2]
set found {}
foreach inst $macros { dict incr found [[$inst getMaster] getName] }
set count_ok 1
dict for {master count} $expected {
    if {![dict exists $found $master] || [dict get $found $master] != $count} { set count_ok 0 }
}
verdict macros $count_ok "found $found, expected $expected"

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni $target_orientations} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "every macro is [join $target_orientations { or }]"}]

set wrong {}
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend wrong "[$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set a [$other getBBox]
        if {min([$a xMax], [$box xMax]) > max([$a xMin], [$box xMin]) && min([$a yMax], [$box yMax]) > max([$a yMin], [$box yMin])} {
            lappend wrong "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_place [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "placed, fixed, inside the core, on grid, apart"}]

# KEEP-OUTS
set halo [expr {round($target_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {![$cell isPlaced] || [is_physical $cell]} continue
        set c [$cell getBBox]
        if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
            lappend intruders "[$cell getName] near [$inst getName]"
        }
    }
}
verdict halo [expr {![llength $intruders]}] [expr {[llength $intruders] ? \
    "[llength $intruders] cells within $target_halo um of a macro: [join [lrange $intruders 0 3] {, }]" : \
    "no cell within $target_halo um of a macro"}]

# REGIONS
# Global placement aims at the placement density of 62% in every bin, and repair buffers and legalization add
# two or three points. A region above 65% has been packed beyond that by its own units, as the floorplan review
# estimated for the centre without fences (69 to 75%). The regions are the flow's own, found from the placed
# macros. The east band's lanes and units are fenced only in global placement, and legalization moves a few
# of their cells out across the band's edge, hence 95% for the share that must stay in the band.
# Density counts logic cells alone. Decap cells must leave decap_eco_room of the region's rows free of both.
set region_density_bar 65.0
set east_band_share_bar 95.0
set wrong {}
set figures {}
if {[catch {
    source flow/scripts/regions.tcl
    set densities [region_densities]
} message]} {
    lappend wrong "densities not measured: $message"
} else {
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set logic [dict map {name region} $densities { expr {0.0} }]
    set decap $logic
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_fill* $name]} continue
        set kind [expr {$name in $decap_cells ? "decap" : "logic"}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {region content} $densities {
            if {[inside $x $y [dict get $content box]]} {
                dict set $kind $region [expr {[dict get [set $kind] $region] + [$box getDX] * [$box getDY] / $square}]
                break
            }
        }
    }
    dict for {name region} $densities {
        set free [dict get $region free]
        set used [dict get $logic $name]
        set taken [expr {$used + [dict get $decap $name]}]
        if {$free <= 0.0} {
            if {$taken > 0.0} { lappend wrong [format "%s holds %.0f um2 of cells and no row" $name $taken] }
            continue
        }
        set density [format "%s %.1f%%" $name [expr {100.0 * $used / $free}]]
        lappend figures $density
        if {100.0 * $used / $free > $region_density_bar} { lappend wrong "$density over $region_density_bar%" }
        if {$free - $taken < $decap_eco_room * $free} {
            lappend wrong [format "%s keeps %.1f%% of its rows free, under %.0f%%" $name \
                [expr {100.0 * ($free - $taken) / $free}] [expr {100.0 * $decap_eco_room}]]
        }
    }
}
if {[catch { lassign [east_band_share] contents share } message]} {
    lappend wrong "east band share not measured: $message"
} elseif {$share < $east_band_share_bar} {
    lappend wrong [format "east band holds %.1f%% of %s, under %.0f%%" $share $contents $east_band_share_bar]
} else {
    lappend figures [format "east band holds %.1f%% of %s" $share $contents]
}
verdict regions [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : \
    "every region at most $region_density_bar% in logic cells and [expr {round(100 * $decap_eco_room)}]% free:\
    [join $figures {, }]"}]

# PIN SIDES
# A pad's side is the die edge nearest its centre.
proc pad_side {inst die} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
        S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
    }
    set want [port_side [$bterm getName]]
    if {$pad eq ""} {
        lappend wrong "[$bterm getName] has no pad"
    } elseif {![$pad isPlaced]} {
        lappend wrong "[$bterm getName] has an unplaced pad"
    } elseif {[set side [pad_side $pad $die]] ne $want} {
        lappend wrong "[$bterm getName] on $side, not $want"
    }
    incr checked
}
set per_side {}
foreach pad $pads {
    if {![$pad isPlaced]} continue
    set side [pad_side $pad $die]
    dict incr per_side $side
    if {[regexp {^pad_(vdd|vss|iovdd|iovss)_([wens])\d+$} [$pad getName] -> kind letter]} {
        if {[string toupper $letter] ne $side} { lappend wrong "[$pad getName] on $side" }
        incr checked
    }
}
foreach side {W E N S} {
    if {![dict exists $per_side $side] || [dict get $per_side $side] != 16} {
        lappend wrong "$side side has [expr {[dict exists $per_side $side] ? [dict get $per_side $side] : 0}] pads, not 16"
    }
}
verdict pin_sides [expr {![llength $wrong] && $checked}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : \
    "$checked ports and supply pads on their sides, 16 pads a side"}]

# SCAN CHAINS
# A chain runs from a scan_in pad through SCD pins, buffers and inverters to a scan_out pad, which a gate on
# test_mode holds low in functional mode. Every scan enable comes from the scan_en pad through buffers.
set chain_spread 1                 ;# longest minus shortest chain, in flops

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] isCore]}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
# Follows a net to the next scan flop, or to a scan_out pad (through at most two more cells), or nowhere.
proc next_link {net depth} {
    if {$net eq "NULL" || $depth > 8} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} { return [list flop $inst] }
        if {[string match pad_scan_out_* [$inst getName]]} { return [list end $inst] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] || ($depth < 2 && [[$inst getMaster] isCore] && ![is_scan_flop $inst])} {
            set found [next_link [output_net $inst] [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}
# The name of the instance that drives a net, looking back through buffers and inverters.
proc source_of {net} {
    if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
    dict set ::sources $net ""
    set source ""
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set source [$inst getName]
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set source [source_of [$input getNet]] }
            }
        }
    }
    dict set ::sources $net $source
    return $source
}
set sources {}

set scan_flops 0
set stitched 0
set first_stages 0
foreach inst $cells {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
    if {[string match $synchronizer_first_stage [$inst getName]]} { incr first_stages }
}
if {!$scan_flops} {
    verdict scan_chains 0 "no scan flops in the database"
} elseif {!$stitched} {
    verdict scan_chains 0 "not stitched yet: none of $scan_flops scan flops has its SCD connected"
} else {
    set wrong {}
    set lengths {}
    set ends {}
    set visited {}
    foreach pad [lsort [lmap pad $pads { $pad getName }]] {
        if {![string match pad_scan_in_* $pad]} continue
        set length 0
        set last ""
        set link [next_link [output_net [$block findInst $pad]] 0]
        while {[lindex $link 0] eq "flop" && $length <= $scan_flops} {
            incr length
            set last [lindex $link 1]
            dict incr visited $last
            set link [next_link [output_net $last] 0]
        }
        if {[lindex $link 0] ne "end"} {
            lappend wrong "$pad reaches no scan_out pad after $length flops"
            continue
        }
        lappend lengths $length
        set end [lindex $link 1]
        lappend ends [$end getName]
        if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
            lappend wrong "$pad ends on the synchronizer first stage [$last getName]"
        }

        # The cell that drives the pad must take test_mode too.
        set gate [$block findInst [source_of [[$end findITerm c2p] getNet]]]
        set gate_inputs [expr {$gate eq "NULL" ? {} : [lmap iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            source_of [$iterm getNet]
        }]}]
        if {"pad_test_mode" ni $gate_inputs} { lappend wrong "[$end getName] is not gated by test_mode" }
    }
    if {[llength $lengths] != $target_chains || [llength [lsort -unique $ends]] != [llength $ends]} {
        lappend wrong "[llength $lengths] complete chains reach [llength [lsort -unique $ends]] scan_out pads, not $target_chains"
    }
    if {[dict size $visited] != $scan_flops || [tcl::mathop::+ 0 {*}$lengths] != $scan_flops} {
        lappend wrong "the chains hold [dict size $visited] of $scan_flops scan flops in [tcl::mathop::+ 0 {*}$lengths] places"
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    if {$spread > $chain_spread} { lappend wrong "chain lengths {$lengths} differ by $spread flops" }
    if {!$first_stages} { lappend wrong "no flop matches the synchronizer first stage pattern $synchronizer_first_stage" }
    set enables 0
    foreach inst $cells {
        if {[is_scan_flop $inst] && [source_of [[$inst findITerm SCE] getNet]] eq "pad_scan_en"} { incr enables }
    }
    if {$enables != $scan_flops} { lappend wrong "scan_en misses [expr {$scan_flops - $enables}] of $scan_flops scan enables" }
    verdict scan_chains [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : \
        "$target_chains chains of {$lengths} flops from scan_in to gated scan_out pads, none ending on one of\
        $first_stages synchronizer first stages, and scan_en at all $scan_flops scan enables"}]
}

# ROUTING LAYERS
set wrong {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $bottom_signal || $level > $top_signal} {
                lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top_signal} { lappend wrong "net [$net getName] on [[$shape getTechLayer] getName]" ; break }
    }
}
verdict route_layers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : \
    "ports and wires within [join $target_layers ..]"}]

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: every item passed"
