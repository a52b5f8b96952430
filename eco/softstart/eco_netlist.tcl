source flow/scripts/common.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/scripts/eco_route.tcl
source eco/softstart/eco_settings.tcl
load_stage $::env(ECO_START) flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]

# NETLIST MAPS
# Each map gives every input pin's logical driver, with buffers looked through, and every output pin's net.
proc read_map {file} {
    set insts [dict create]
    set pins [dict create]
    set outputs [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            INST { dict set insts [lindex $fields 1] [lindex $fields 2] }
            PIN { dict set pins [lrange $fields 1 2] [join [lrange $fields 3 end] " "] }
            OUT { dict set outputs [lrange $fields 1 2] [lindex $fields 3] }
            default { error "unparsed line in $file: $line" }
        }
    }
    close $channel
    if {![dict size $insts]} { error "no instance in $file" }
    return [list $insts $pins $outputs]
}

lassign [read_map $::env(ECO_OLD_MAP)] old_insts old_pins old_outputs
lassign [read_map $::env(ECO_NEW_MAP)] new_insts new_pins new_outputs

set added {}
set removed {}
set replaced {}
dict for {name master} $new_insts {
    if {![dict exists $old_insts $name]} {
        lappend added $name
    } elseif {[dict get $old_insts $name] ne $master} {
        lappend replaced $name
    }
}
dict for {name master} $old_insts {
    if {![dict exists $new_insts $name]} { lappend removed $name }
}

# A name that synthesis gave to another cell: the old cell is renamed and removed, the new one added.
set renamed [dict create]
foreach name $replaced {
    dict set renamed $name eco_replaced_[dict size $renamed]
    lappend added $name
    lappend removed [dict get $renamed $name]
}

# Pins of kept cells whose logical driver changed, and pins that lost their driver.
set rewired [dict create]
dict for {key driver} $new_pins {
    lassign $key name pin
    if {$name in $added} continue
    set before [expr {[dict exists $old_pins $key] ? [dict get $old_pins $key] : "UNCONNECTED"}]
    if {$before ne $driver || [lindex [split $driver " "] 0] in $replaced} { dict set rewired $key [list $before $driver] }
}
dict for {key driver} $old_pins {
    lassign $key name pin
    if {$name in $removed || $name in $replaced || [dict exists $new_pins $key]} continue
    dict set rewired $key [list $driver UNCONNECTED]
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $rewired] pins of kept cells rewired"

# LOGICAL DRIVERS IN THE DATABASE
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [$master getName]]
}

proc logical_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return UNCONNECTED }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { return port:[$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return UNDRIVEN }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_tielo* { return CONST0 }
            sg13g2_tiehi* { return CONST1 }
        }
        if {![is_buffer [$inst getMaster]]} { return "[$inst getName] [[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    error "buffer chain longer than 64"
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

# SESSION
# The edits run inside an incremental global route, so that only the changed nets are routed again.
remove_fillers
global_route -start_incremental
eco_snapshot
set touched {}

dict for {name new_name} $renamed { [find_inst $name] rename $new_name }

# Drivers named as before the edit, with renamed cells under their new names.
proc old_driver {driver} {
    lassign [split $driver " "] name pin
    if {[dict exists $::renamed $name]} { return "[dict get $::renamed $name] $pin" }
    return $driver
}

# NEW CELLS
# Flops become the scan flops that the flow's scan_replace picks for them.
set new_flops {}
set new_clock_gates {}
foreach name $added {
    set master_name [dict get $new_insts $name]
    if {[dict exists $eco_scan_masters $master_name]} {
        set master_name [dict get $eco_scan_masters $master_name]
        lappend new_flops $name
    }
    if {[string match sg13g2_slgcp* $master_name]} { lappend new_clock_gates $name }
    if {[[block] findInst $name] ne "NULL"} { error "$name is already in the database" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    odb::dbInst_create [block] $master $name
}

# HIERARCHY
# The release database keeps the module hierarchy of synthesis, and the timer finds the cells and nets of an
# extraction by their paths through module instances. A new cell joins the module instance of its path, made
# where the release has none: left in the top module in eco4, about 1,000 new nets and their pins were not
# found when the flow's rounds read their extraction, so those rounds timed them without wires.
proc child_module {module name} {
    foreach child [$module getChildren] {
        if {[$child getName] eq $name} { return [$child getMaster] }
    }
    set parent [$module getModInst]
    set path [expr {$parent eq "NULL" ? "top" : [$parent getHierarchicalName]}]
    set master [odb::dbModule_create [block] "eco_[string map {/ _} $path]_$name"]
    odb::dbModInst_create $module $master $name
    puts "eco: module instance $name made under [$module getName]"
    return $master
}

foreach name $added {
    set module [[block] getTopModule]
    foreach part [lrange [split $name /] 0 end-1] { set module [child_module $module $part] }
    if {$module ne [[block] getTopModule]} { $module addInst [find_inst $name] }
}

# Nets of drivers: a kept driver's own output net, a new driver's net named as in the new netlist.
set net_count 0
proc driver_net {driver} {
    global new_outputs touched net_count
    if {[string match port:* $driver]} {
        set bterm [[block] findBTerm [string range $driver 5 end]]
        if {$bterm eq "NULL"} { error "no port for $driver" }
        return [$bterm getNet]
    }
    lassign [split $driver " "] name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net_name [expr {[dict exists $new_outputs $driver] ? [dict get $new_outputs $driver] : "eco_net_[incr net_count]"}]
        if {[[block] findNet $net_name] ne "NULL"} { set net_name "eco_net_[incr net_count]" }
        set net [odb::dbNet_create [block] $net_name]
        $iterm connect $net
    }
    lappend touched $net
    return $net
}

# Constants get a tie cell each, beside the load, as repair_tie_fanout leaves them.
set tie_count 0
proc connect_driver {iterm driver} {
    global tie_count touched
    if {$driver in {CONST0 CONST1}} {
        set master_name [expr {$driver eq "CONST0" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set pin [expr {$driver eq "CONST0" ? "L_LO" : "L_HI"}]
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] eco_tie_[incr tie_count]]
        set net [odb::dbNet_create [block] eco_tie_net_$tie_count]
        [$tie findITerm $pin] connect $net
        $iterm connect $net
        lappend ::placed_with [list $tie [$iterm getInst]]
        lappend touched $net
        return
    }
    if {$driver eq "UNCONNECTED"} return
    $iterm connect [driver_net $driver]
}
set placed_with {}

# Clock pins of new cells are joined to the tree after placement, the scan pins at stitching.
set clock_pins {}
foreach name $added {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set key [list $name $pin]
        if {$pin in {SCD SCE} && $name in $new_flops} continue
        if {![dict exists $new_pins $key]} { error "$name/$pin has no driver in the new netlist" }
        set driver [dict get $new_pins $key]
        if {$pin eq "CLK" && [lindex [split $driver " "] 0] ni $added} {
            lappend clock_pins [list $iterm $driver]
            continue
        }
        connect_driver $iterm $driver
    }
}

# KEPT CELLS
# Placement repair may have swapped like pins, so each synthesized pin is matched to the database pin that
# has the same driver before the edit.
set pin_count 0
dict for {key change} $rewired {
    lassign $key name pin
    lassign $change before after
    set before [old_driver $before]
    set inst [find_inst $name]
    set target ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq $pin && [logical_driver [$iterm getNet]] eq $before} { set target $iterm; break }
    }
    if {$target eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [logical_driver [$iterm getNet]] eq $before} { set target $iterm; break }
        }
    }
    if {$target eq ""} { error "$name/$pin: no pin in the database is driven by $before" }
    if {[$target getNet] ne "NULL"} {
        lappend touched [$target getNet]
        $target disconnect
    }
    connect_driver $target $after
    incr pin_count
    puts "eco: [$inst getName]/[[$target getMTerm] getName] from $before to $after"
}

# REMOVED CELLS AND DEAD BUFFERS
foreach name $removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
}
set swept 0
while 1 {
    set dead {}
    foreach inst [[block] getInsts] {
        if {![is_buffer [$inst getMaster]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set net [[$inst findITerm X] getNet]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$input ne "NULL"} { lappend touched $input }
        incr swept
    }
}
foreach net [[block] getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
    }
}
set kept_touched {}
foreach net $touched {
    if {![catch {$net getName}]} { lappend kept_touched $net }
}
set touched $kept_touched
puts "eco: $swept buffers without loads swept"

# PLACEMENT
# Each new cell starts at the centre of the placed cells it connects to, over nets of at most
# eco_centroid_pins pins, in a few rounds so that chains of new cells settle between their ends.
# The registers behind one new clock gate are drawn to the centre of their group, gate included: spread out
# to their lanes in eco3, each gate's clock net crossed the die (679 ps of clock slew, arrivals 2.6 to 4.0 ns
# against about 3.1 at the lanes' registers, and hold repair on the join logic that cost 6 ns of setup).
set new_cells {}
foreach name $added { lappend new_cells [find_inst $name] }
foreach pair $placed_with { lappend new_cells [lindex $pair 0] }
set gate_groups [dict create]
foreach name $new_clock_gates {
    set gate [find_inst $name]
    set group [list $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend group [$iterm getInst] }
    }
    dict set gate_groups $name $group
}
set position [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set others [$net getITerms]
            if {[llength $others] > $eco_centroid_pins} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $position $cell]} {
                    lassign [dict get $position $cell] x y
                } elseif {[$cell isPlaced]} {
                    lassign [$cell getLocation] x y
                } else continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
    dict for {name group} $gate_groups {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst $group {
            if {![dict exists $position $inst]} continue
            lassign [dict get $position $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} continue
        set centre [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        foreach inst $group { dict set position $inst $centre }
    }
}
foreach inst $new_cells {
    if {![dict exists $position $inst]} { error "[$inst getName] connects to no placed cell" }
    $inst setLocation {*}[dict get $position $inst]
    $inst setPlacementStatus PLACED
}

# CLOCK PINS
# A new clock sink joins the net of its tree, below the driver and through buffers only, whose arrival on
# placement estimates best matches the registers around it, among nets with room under the library's fanout
# limit, the nearest of those within 0.15 ns of the best. A new clock gate's registers are one gate and one
# buffer below it.
estimate_parasitics -placement
proc arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    if {[catch {get_property $pin arrival_max_rise} value] || $value eq ""} { return "" }
    return $value
}
set arrivals {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $eco_scan_masters] || $inst in $new_cells} continue
    set value [arrival [$inst findITerm CLK]]
    if {$value ne ""} { lappend arrivals $value }
}
set register_arrival [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
puts [format "eco: median register clock arrival %.3f ns on placement estimates" $register_arrival]

proc tree_nets_below {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}

foreach entry $clock_pins {
    lassign $entry iterm driver
    set inst [$iterm getInst]
    lassign [dict get $position $inst] x y
    set offset 0.0
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { set offset 0.5 }
    set candidates {}
    foreach net [tree_nets_below [driver_net $driver]] {
        set fanout 0
        set source ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { incr fanout }
            if {[$load isOutputSignal]} { set source $load }
        }
        if {$fanout >= $cts_fanout || $source eq ""} continue
        set value [arrival $source]
        if {$value eq ""} continue
        lassign [[$source getInst] getLocation] source_x source_y
        lappend candidates [list $net [expr {abs($value + $offset - $register_arrival)}] \
            [expr {abs($source_x - $x) + abs($source_y - $y)}] $value]
    }
    if {![llength $candidates]} { error "no net of the tree of $driver has room for [$inst getName]" }
    set least [lindex [lsort -real -index 1 $candidates] 0 1]
    set best ""
    foreach candidate [lsort -real -index 2 $candidates] {
        if {[lindex $candidate 1] <= $least + 0.15} { set best $candidate; break }
    }
    lassign $best net error distance value
    $iterm connect $net
    lappend touched $net
    puts [format "eco: %s/CLK on %s, arrival %.3f ns, %.1f um from its buffer" [$inst getName] [$net getName] \
        $value [dbu $distance]]
}

set decaps_before [dict create]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance_ff $master]} { dict incr decaps_before $master }
}

# Loads of one group, each {x y pin}, move onto a new buffer's net, and the buffer goes to their centre.
proc place_buffer {buffer net group} {
    global new_cells position touched
    set sum_x 0
    set sum_y 0
    foreach load $group {
        lassign $load x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    dict set position $buffer $place
    lappend new_cells $buffer
    lappend touched $net
}

# CLOCK GATE OUTPUTS
# A new clock gate drives up to 18 registers of the new module, over the library's fanout limit. Its loads,
# taken in order across the die, are shared out in groups of at most cts_fanout, each behind a buffer at the
# group's centre, as the tree stage would build them. A gate with fewer loads gets one buffer too: driving its
# six registers itself, one gate gave 780 ps of clock slew in eco4.
set gate_buffers 0
set buffer_master [[ord::get_db] findMaster [lindex $cts_buffer_spans 0]]
foreach name $new_clock_gates {
    set net [[[find_inst $name] findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "$name drives no clock net" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        lassign [expr {[dict exists $position $cell] ? [dict get $position $cell] : [$cell getLocation]}] x y
        lappend loads [list $x $y $iterm]
    }
    $net setSigType CLOCK
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_fanout} {
        set group [lrange $loads $first [expr {$first + $cts_fanout - 1}]]
        incr gate_buffers
        set buffer [odb::dbInst_create [block] $buffer_master eco_gate_buffer_$gate_buffers]
        set buffer_net [odb::dbNet_create [block] eco_gate_net_$gate_buffers]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        place_buffer $buffer $buffer_net $group
    }
    lappend touched $net
}
puts "eco: $gate_buffers buffers under new clock gates"

# RESET AND SCAN ENABLE
# The new registers' reset and scan-enable pins get a buffer tree of their own, cts_fanout loads a buffer,
# whose top buffer is then moved onto the kept tree like any other new load. Joined one by one in eco3, they
# filled a reset tree's daisy-chained leaves (recovery -0.068 ns) and scan-enable buffers (fanout 30).
set tree_inner {}
set tree_count 0
proc load_tree {iterms prefix} {
    global position cts_fanout cts_buffer_spans tree_inner tree_count
    set master [[ord::get_db] findMaster [lindex $cts_buffer_spans 0]]
    set buffers {}
    while {[llength $iterms] > 1} {
        set points {}
        foreach iterm $iterms {
            lassign [dict get $position [$iterm getInst]] x y
            lappend points [list $x $y $iterm]
        }
        set points [lsort -integer -index 0 $points]
        set next {}
        for {set first 0} {$first < [llength $points]} {incr first $cts_fanout} {
            set group [lrange $points $first [expr {$first + $cts_fanout - 1}]]
            incr tree_count
            set buffer [odb::dbInst_create [block] $master ${prefix}_$tree_count]
            set net [odb::dbNet_create [block] ${prefix}_net_$tree_count]
            [$buffer findITerm X] connect $net
            place_buffer $buffer $net $group
            lappend buffers $buffer
            lappend next [$buffer findITerm A]
        }
        set iterms $next
    }
    set top [lindex $iterms 0]
    foreach buffer $buffers {
        if {$buffer ne [$top getInst]} { lappend tree_inner $buffer }
    }
    return $top
}

set reset_pins [dict create]
foreach name $new_flops {
    set iterm [[find_inst $name] findITerm RESET_B]
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_tie_net_* [$net getName]]} continue
    dict lappend reset_pins [$net getName] $iterm
}
dict for {net_name iterms} $reset_pins {
    set top [load_tree $iterms eco_reset_tree]
    $top disconnect
    $top connect [[block] findNet $net_name]
}
set scan_enable_iterms {}
foreach name $new_flops { lappend scan_enable_iterms [[find_inst $name] findITerm SCE] }
set scan_enable_root ""
foreach inst [[block] getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {$scan_enable eq "NULL" || $inst in $new_cells || [[$inst getMaster] getName] ni [dict values $eco_scan_masters]} continue
    set scan_enable_root [driver_net [logical_driver [$scan_enable getNet]]]
    break
}
set top [load_tree $scan_enable_iterms eco_scan_enable_tree]
$top connect $scan_enable_root
puts "eco: $tree_count buffers in the new registers' reset and scan-enable trees"

# LEGALIZATION
# Small cells fit the free sites between placed cells. Wide ones (flops, clock gates) find none in the lanes'
# regions, so each takes the place of a run of abutting decaps in one row, the nearest run wide enough within
# eco_decap_reach of its starting place.
set decap_rows [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $decap_cells} continue
    lassign [$inst getLocation] x y
    dict lappend decap_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
dict for {y row} $decap_rows { dict set decap_rows $y [lsort -integer -index 0 $row] }
set released 0
foreach inst $new_cells {
    set width [[$inst getMaster] getWidth]
    if {[dbu $width] < $eco_wide_cell} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [um $eco_decap_reach]
    dict for {row_y row} $decap_rows {
        if {abs($row_y - $y) >= $best_distance} continue
        for {set first 0} {$first < [llength $row]} {incr first} {
            lassign [lindex $row $first] left right
            set distance [expr {abs($left - $x) + abs($row_y - $y)}]
            if {$distance >= $best_distance} continue
            set last $first
            while {$right - $left < $width && $last + 1 < [llength $row] && [lindex $row $last+1 0] == $right} {
                incr last
                set right [lindex $row $last 1]
            }
            if {$right - $left < $width} continue
            set best [list $row_y $first $last $left]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "eco: no decap run within $eco_decap_reach um of [$inst getName]"
        continue
    }
    lassign $best row_y first last left
    set row [dict get $decap_rows $row_y]
    foreach entry [lrange $row $first $last] {
        odb::dbInst_destroy [lindex $entry 2]
        incr released
    }
    dict set decap_rows $row_y [lreplace $row $first $last]
    $inst setLocation $left $row_y
    dict set position $inst [list $left $row_y]
}
puts "eco: $released decap cells released for wide new cells"

# Then only new cells move, every other cell locked.
set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
set decap_removed_ff 0.0
dict for {master count} $decaps_before {
    set now 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr now }
    }
    set decap_removed_ff [expr {$decap_removed_ff + ($count - $now) * [dict get $decap_capacitance_ff $master]}]
}
set moved 0.0
foreach inst $new_cells {
    if {![dict exists $position $inst]} continue
    lassign [dict get $position $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized, largest move %.1f um" [dbu $moved]]

# BUFFER TREES
# A new load of a kept driver was joined to the driver's own net. Where that net feeds a buffer tree (a reset
# or an enable that reaches hundreds of registers), the load moves to the tree net whose buffer is nearest,
# among those with room under the fanout limit, so the root keeps its load.
proc tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc net_fanout {net} {
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr fanout }
    }
    return $fanout
}

set moved_loads 0
foreach inst $new_cells {
    if {$inst in $tree_inner} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set tree [tree_nets $net]
        if {[llength $tree] < 2} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach tree_net [lrange $tree 1 end] {
            if {[net_fanout $tree_net] >= $cts_fanout} continue
            foreach driver [$tree_net getITerms] {
                if {![$driver isOutputSignal]} continue
                # the new cells' own trees hang below the root too, and a load moved there made a loop in eco4
                if {[$driver getInst] in $new_cells} continue
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $tree_net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        lappend touched $best
        incr moved_loads
    }
}
puts "eco: $moved_loads new loads moved from a root net onto its buffer tree"

# SCAN
# Chains are followed from their scan inputs. Each new flop joins the shortest chain after the chain flop
# nearest to it, so the chains stay within one flop of each other.
set successor [dict create]
set chain_flops {}
foreach inst [[block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || $inst in $new_cells} continue
    dict set successor [logical_driver [$scan_input getNet]] $inst
    lappend chain_flops $inst
}
set chains {}
foreach link $scan_input_drivers {
    set chain {}
    while {[dict exists $successor $link]} {
        set flop [dict get $successor $link]
        lappend chain $flop
        set link "[$flop getName] Q"
    }
    lappend chains $chain
}
set total 0
foreach chain $chains { incr total [llength $chain] }
if {$total != [llength $chain_flops]} { error "chains hold $total of [llength $chain_flops] scan flops" }

set scan_enable_net ""
foreach flop $new_flops {
    set inst [find_inst $flop]
    set shortest 0
    for {set index 1} {$index < [llength $chains]} {incr index} {
        if {[llength [lindex $chains $index]] < [llength [lindex $chains $shortest]]} { set shortest $index }
    }
    set chain [lindex $chains $shortest]
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 1e30
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        lassign [[lindex $chain $index] getLocation] chain_x chain_y
        set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set before [lindex $chain $best]
    set after [lindex $chain [expr {$best + 1}]]
    set after_input [$after findITerm SCD]
    set link_net [$after_input getNet]
    $after_input disconnect
    [$inst findITerm SCD] connect $link_net
    $after_input connect [[$inst findITerm Q] getNet]
    lappend touched $link_net [[$inst findITerm Q] getNet]
    lset chains $shortest [linsert $chain [expr {$best + 1}] $inst]
    puts [format "eco: %s joins scan chain %d after %s, %.1f um away" $flop $shortest [$before getName] [dbu $best_distance]]
}
set lengths {}
foreach chain $chains { lappend lengths [llength $chain] }
puts "eco: scan chains of $lengths flops"

# SUPPLIES AND REPORT
global_connect
set report [open $build/reports/eco_netlist.rpt w]
puts $report "cells added: [llength $new_cells]"
puts $report "cells removed: [llength $removed]"
puts $report "flops added: [llength $new_flops]"
puts $report "clock gates added: [llength $new_clock_gates]"
puts $report "pins rewired: $pin_count"
puts $report "buffers swept: $swept"
puts $report [format "decap removed: %.1f pF" [expr {$decap_removed_ff / 1000.0}]]
puts $report [format "largest legalization move: %.1f um" [dbu $moved]]
puts $report "scan chain lengths: $lengths"
close $report
puts [format "eco: decap removed %.1f pF" [expr {$decap_removed_ff / 1000.0}]]

# TIMING ON PLACEMENT ESTIMATES
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTING
eco_route $touched softstart
save_stage $build/6_1_eco_netlist.odb
