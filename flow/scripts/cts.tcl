source flow/scripts/common.tcl
source flow/settings_route.tcl

# The tree is built in shift mode, where the test-mode muxes pass clk, so that the in_clk and spi_sclk trees
# are timed as branches of clk and balanced with it. Below the muxes the trees are the same in every mode.
load_stage $build/3_place.odb shift

set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_inverters

# CLOCK NETWORK
# A load passes the clock on through a clock gate, a test-mode mux, a buffer or an inverter. Every other load
# is a sink: a register, a macro, or the out_clk pad, which forwards in_clk from where it taps the tree.
proc clock_output {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$cell in {sg13g2_slgcp_1 sg13g2_lgcp_1} && $pin eq "CLK"} { return GCLK }
    if {[string match sg13g2_mux2_* $cell] && $pin in {A0 A1}} { return X }
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} { return X }
    if {[string match sg13g2_inv_* $cell]} { return Y }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names are looked up whole: hierarchical names hold escaped brackets that a pattern would take apart.
proc sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    return $pin
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_inst {net} {
    set iterm [driver_iterm $net]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc child_net {iterm} {
    set output [clock_output $iterm]
    if {$output eq ""} { return NULL }
    return [[[$iterm getInst] findITerm $output] getNet]
}

# Nets of the clock network, each after the nets below it.
proc collect_nets {net} {
    if {[info exists ::visited([$net getName])]} return
    set ::visited([$net getName]) 1
    foreach iterm [load_pins $net] {
        set next [child_net $iterm]
        if {$next ne "NULL"} { collect_nets $next }
    }
    lappend ::tree_nets $net
}

foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} { set clk_root [$core_side getNet] }
}
set tree_nets {}
collect_nets $clk_root
set core_area [[block] getCoreArea]
set core_box [lmap value [list [$core_area xMin] [$core_area yMin] [$core_area xMax] [$core_area yMax]] {dbu $value}]
puts "clock network: [llength $tree_nets] nets below [$clk_root getName]"

# LEGAL POINTS
# A centroid can fall on a macro, and the legalizer then moves the cell by up to 170 um after its branch has
# been measured. Every point is moved out of the macros and their halo first, to the nearest edge.
set macro_boxes {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[dbu [$box xMin]] - $macro_halo}] [expr {[dbu [$box yMin]] - $macro_halo}] \
        [expr {[dbu [$box xMax]] + $macro_halo}] [expr {[dbu [$box yMax]] + $macro_halo}]]
}

proc legal_point {x y} {
    lassign $::core_box left bottom right top
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best ""
        foreach move $moves {
            lassign $move dx dy
            set new_x [expr {$x + $dx}]
            set new_y [expr {$y + $dy}]
            if {$new_x < $left || $new_x > $right || $new_y < $bottom || $new_y > $top} continue
            set length [expr {abs($dx) + abs($dy)}]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $new_x $new_y] }
        }
        if {$best ne ""} { lassign $best length x y }
    }
    return [list [expr {min(max($x, $left + 5.0), $right - 5.0)}] [expr {min(max($y, $bottom + 5.0), $top - 5.0)}]]
}
puts "clock network: [llength $tree_nets] nets below [$clk_root getName]"

# GATE PLACEMENT
# Each gate and mux goes to the centroid of its loads, from the lowest level up, so that a gated subtree is
# built where its registers are and the level above sees one short branch.
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set moved 0
foreach net $tree_nets {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || [$inst isFixed]} continue
    set loads [load_pins $net]
    if {![llength $loads]} continue
    lassign [centroid $loads] x y
    lassign [legal_point [dbu $x] [dbu $y]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock gates and muxes moved to their loads: $moved"
detailed_placement
estimate_parasitics -placement

# TREE NODES
# A node is a load pin of a net under construction with the sinks below it. Its latency is the midpoint of
# its sinks' arrivals less the arrival at the pin, measured with a nominal slew on the pin, so that the
# unbuilt net above does not distort it.
set node_count 0
set buffer_count 0
set delay_count 0

proc new_node {pin x y leaves latency} {
    set id [incr ::node_count]
    set ::node_pin($id) $pin
    set ::node_x($id) $x
    set ::node_y($id) $y
    set ::node_leaves($id) $leaves
    set ::node_latency($id) $latency
    return $id
}

proc leaf_arrival {name} {
    set pin [sta_pin $name]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc measure_node {id} {
    set arrivals [lmap leaf $::node_leaves($id) {leaf_arrival $leaf}]
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    set ::node_latency($id) [expr {$middle - [leaf_arrival $::node_pin($id)]}]
}

proc start_net {net} {
    set ids {}
    set leaves {}
    foreach iterm [load_pins $net] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set next [child_net $iterm]
        if {$next eq "NULL" || ![llength $::net_leaves([$next getName])]} {
            set below [list [pin_name $iterm]]
            set latency 0.0
        } else {
            set below $::net_leaves([$next getName])
            set latency ""
        }
        lappend ids [new_node [pin_name $iterm] [dbu $x] [dbu $y] $below $latency]
        lappend leaves {*}$below
    }
    set ::net_nodes([$net getName]) $ids
    set ::net_leaves([$net getName]) $leaves
}

# GROUPS
# Nodes are split along the longer side of their box into groups of at most the fanout limit, with the
# groups kept as full as the count allows.
proc split_groups {ids size} {
    set count [llength $ids]
    if {$count <= $size} { return [list $ids] }
    set xs [lmap id $ids {set ::node_x($id)}]
    set ys [lmap id $ids {set ::node_y($id)}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? "::node_x" : "::node_y"}]
    set sorted [lsort -command [list compare_on $axis] $ids]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [split_groups [lrange $sorted $first end] $size]]
}

proc compare_on {axis a b} {
    upvar #0 $axis position
    return [expr {$position($a) < $position($b) ? -1 : ($position($a) > $position($b) ? 1 : 0)}]
}

proc buffer_group {ids} {
    set xs [lmap id $ids {set ::node_x($id)}]
    set ys [lmap id $ids {set ::node_y($id)}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach {cell limit} $::cts_buffer_spans {
        if {$span <= $limit} break
    }
    lassign [legal_point [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap id $ids {sta_pin $::node_pin($id)}] \
        -location [list $x $y] -buffer_name clock_tree -net_name clock_tree_net]
    incr ::buffer_count
    set leaves {}
    foreach id $ids { lappend leaves {*}$::node_leaves($id) }
    return [new_node "[get_full_name $buffer]/A" $x $y $leaves ""]
}

# A delay cell goes in front of a lone early branch whose buffer is already in place.
proc delay_node {id gap} {
    set cell sg13g2_buf_2
    foreach {candidate gain} $::cts_delay_cells {
        if {$gain <= $gap} { set cell $candidate; break }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $::node_pin($id)]] \
        -location [list $::node_x($id) $::node_y($id)] -buffer_name clock_delay -net_name clock_delay_net]
    incr ::delay_count
    return [new_node "[get_full_name $buffer]/A" $::node_x($id) $::node_y($id) $::node_leaves($id) ""]
}

# A net ends on one node. Where that node is far from a weak driver, or the driver is a pad outside the
# core, a buffer goes in beside the driver so that the long wire hangs on a clock buffer.
proc buffer_at_driver {net load_pin load_x load_y} {
    set driver [driver_iterm $net]
    lassign [$driver getAvgXY] found x y
    set x [dbu $x]
    set y [dbu $y]
    set pad [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {!$pad && $distance <= $::cts_driver_distance} return
    lassign [legal_point $x $y] x y
    foreach {cell limit} $::cts_buffer_spans {
        if {$distance <= $limit} break
    }
    insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $load_pin]] -location [list $x $y] \
        -buffer_name clock_root -net_name clock_root_net
    incr ::buffer_count
}

proc finish_net {net} {
    set id [lindex $::net_nodes($net) 0]
    buffer_at_driver [[block] findNet $net] $::node_pin($id) $::node_x($id) $::node_y($id)
}

# One step on one net: the nodes within the tolerance of the earliest are grouped under buffers, so that
# early branches grow deeper until they meet the late ones. The net is done once one node is left.
proc step_net {net} {
    set ids $::net_nodes($net)
    set earliest [tcl::mathfunc::min {*}[lmap id $ids {set ::node_latency($id)}]]
    set early {}
    set late {}
    foreach id $ids {
        if {$::node_latency($id) <= $earliest + $::cts_tolerance} { lappend early $id } else { lappend late $id }
    }
    if {[llength $ids] == 1} {
        finish_net $net
        set ::net_done($net) 1
        return 1
    }

    set groups [split_groups $early $::cts_fanout]
    if {[llength $late] && [llength $early] == 1} {
        set gap [expr {[tcl::mathfunc::min {*}[lmap id $late {set ::node_latency($id)}]] - $earliest}]
        set id [lindex $early 0]
        if {$gap > $::cts_delay_gap && [string match */A $::node_pin($id)]} {
            set ::net_nodes($net) [concat $late [delay_node $id $gap]]
            return 0
        }
    }
    set ::net_nodes($net) [concat $late [lmap group $groups {buffer_group $group}]]
    return 0
}

# CONSTRUCTION
# Every net whose lower nets are done takes one step a round, and the nodes made in a round are measured at
# the start of the next.
set waiting $tree_nets
set active {}
set round 0
while {[llength $waiting] || [llength $active]} {
    if {[incr round] > $cts_round_limit} {
        error "clock tree not done after $cts_round_limit rounds: [lrange $active 0 4]"
    }
    set still_waiting {}
    foreach net $waiting {
        set ready 1
        foreach iterm [load_pins $net] {
            set next [child_net $iterm]
            if {$next ne "NULL" && ![info exists ::net_done([$next getName])]} { set ready 0 }
        }
        if {$ready} {
            start_net $net
            lappend active [$net getName]
        } else {
            lappend still_waiting $net
        }
    }
    set waiting $still_waiting

    sta::remove_delay_slew_annotations
    set pending {}
    foreach name $active {
        foreach id $net_nodes($name) {
            if {$node_latency($id) eq ""} { lappend pending $id }
        }
    }
    if {[llength $pending]} {
        set pins [lmap id $pending {sta_pin $node_pin($id)}]
        foreach corner [mode_corners shift] {
            set_assigned_transition -scene $corner -rise -fall $cts_nominal_slew $pins
        }
        foreach id $pending { measure_node $id }
    }

    set still {}
    foreach name $active {
        if {![step_net $name]} { lappend still $name }
    }
    puts "round $round: [llength $active] nets in progress, [llength $waiting] waiting,\
        $buffer_count buffers, $delay_count delay cells"
    set active $still
}
sta::remove_delay_slew_annotations

# FUNCTIONAL CLOCK PADS
# The in_clk and spi_sclk pads reach their muxes over long wires, which a buffer at each pad drives.
foreach port {in_clk spi_sclk} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side eq "NULL"} continue
        set net [$core_side getNet]
        set loads [load_pins $net]
        if {[llength $loads] != 1} { error "$port reaches [llength $loads] loads, expected its test-mode mux" }
        lassign [[lindex $loads 0] getAvgXY] found x y
        buffer_at_driver $net [pin_name [lindex $loads 0]] [dbu $x] [dbu $y]
    }
}

detailed_placement
estimate_parasitics -placement
puts "clock tree: $buffer_count buffers, $delay_count delay cells"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage $build/4_1_tree.odb
