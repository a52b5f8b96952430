source flow/scripts/common.tcl
load_stage $build/3_1_global_place.odb flow

proc centre {inst} {
    set box [$inst getBBox]
    return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SCAN FLOPS
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flops to stitch" }

# CLOCK DOMAINS
# The chains have no lockup latches, so every scan flop must take clk once test_mode is 1. A flop on the falling
# edge of clk in test mode would lead its chain, where it passes its bit on before the next rising edge.
# all_registers finds the edge but ignores case analysis, so the clock itself is read from each clock pin.
proc flop_clocks {} {
    set clocks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clocks [[sta::sta_to_db_pin $pin] getInst] [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
    return $clocks
}
proc flop_set {args} {
    set found {}
    foreach inst [all_registers -edge_triggered {*}$args] {
        dict set found [sta::sta_to_db_inst $inst] 1
    }
    return $found
}
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
set_case_analysis 1 $test_mode
set test_clocks [flop_clocks]
set rising [flop_set -rise_clock clk]
set falling [flop_set -fall_clock clk]
unset_case_analysis $test_mode
set_case_analysis 0 $test_mode
set wrong [lmap inst $flops {
    if {[dict get $test_clocks $inst] eq "clk" && [dict exists $rising $inst] != [dict exists $falling $inst]} continue
    $inst getName
}]
if {[llength $wrong]} {
    error "[llength $wrong] scan flops take not exactly one edge of clk in test mode: [lrange $wrong 0 4]"
}

# Functional domains, as the flow mode times the links between flops.
set domain [flop_clocks]
set wrong [lmap inst $flops {
    if {[dict get $domain $inst] in {clk in_clk spi_sclk}} continue
    $inst getName
}]
if {[llength $wrong]} {
    error "[llength $wrong] scan flops are on no single functional clock: [lrange $wrong 0 4]"
}

# ORDER BY LOCATION
# Flops are split by x into one band for each chain, west to east, so that lengths differ by one at most. A
# chain walks its band in an even number of upright strips, up and down in turn, so it starts and ends at the
# south edge beside the scan pads. For flops spread evenly over an area A, strips sqrt(3 A / N) wide give the
# shortest walk.
set placed [lsort -real -index 0 [lmap inst $flops { concat [centre $inst] [list $inst] }]]
set core [[block] getCoreArea]
set strip_width [expr {sqrt(3.0 * [dbu [$core dx]] * [dbu [$core dy]] / [llength $flops])}]
puts [format "scan: %d flops in %d chains, strips %.1f um wide" [llength $flops] $scan_chain_count $strip_width]

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * [llength $placed] / $scan_chain_count}]
    set last [expr {($chain + 1) * [llength $placed] / $scan_chain_count - 1}]
    set band [lrange $placed $first $last]
    set west [lindex $band 0 0]
    set width [expr {max([lindex $band end 0] - $west, $strip_width)}]
    set strips [expr {max(2, 2 * round($width / $strip_width / 2.0))}]
    set keyed {}
    foreach flop $band {
        lassign $flop x y inst
        set strip [expr {min($strips - 1, int(($x - $west) / $width * $strips))}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    set leading [lmap inst $order { if {![dict exists $falling $inst]} continue; set inst }]
    lappend chains [concat $leading [lmap inst $order { if {[dict exists $falling $inst]} continue; set inst }]]
}

# CHAIN ENDS
# A synchronizer's first stage must not reach a port, even through the test_mode gate, so no chain ends on one.
# The last clk flop of the chain that is no first stage takes the end.
proc first_stage {inst} {
    return [string match $::synchronizer_first_stage [$inst getName]]
}
set first_stages [llength [lmap inst $flops { if {![first_stage $inst]} continue; set inst }]]
if {!$first_stages} { error "no flop matches the synchronizer first stage pattern $synchronizer_first_stage" }
set chains [lmap order $chains {
    set index [llength $order]
    while {[incr index -1] >= 0} {
        set inst [lindex $order $index]
        if {![first_stage $inst] && [dict get $domain $inst] eq "clk" && [dict exists $rising $inst]} break
    }
    if {$index < 0} { error "a chain has no flop that may end it" }
    concat [lreplace $order $index $index] [list $inst]
}]

# DOMAIN LINKS
# Scan data pins keep their timing checks in func, where only crossings to and from clk are bounded, so an in_clk
# flop never feeds a spi_sclk flop directly or the other way round. The next rising clk flop down the chain is
# moved in between. The chain's last flop is never moved.
proc link_allowed {from to} {
    set from [dict get $::domain $from]
    set to [dict get $::domain $to]
    return [expr {$from eq $to || "clk" in [list $from $to]}]
}
proc spare_flop {inst} {
    return [expr {[dict get $::domain $inst] eq "clk" && [dict exists $::rising $inst]}]
}
set moved 0
set chains [lmap order $chains {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        if {[link_allowed [lindex $order $index] [lindex $order $index+1]]} continue
        set spare [expr {$index + 2}]
        while {$spare < [llength $order] - 1 && ![spare_flop [lindex $order $spare]]} { incr spare }
        if {$spare >= [llength $order] - 1 || [dict exists $falling [lindex $order $index+1]]} {
            error "no clk flop can separate [[lindex $order $index] getName] from the next"
        }
        set order [linsert [lreplace $order $spare $spare] $index+1 [lindex $order $spare]]
        incr moved
    }
    set order
}]
puts "scan: $first_stages synchronizer first stages, none at a chain end, and $moved flops moved between domains"

# STITCHING
proc pad_net {pad pin} {
    set inst [[block] findInst $pad]
    if {$inst eq "NULL"} { error "no pad $pad" }
    return [[$inst findITerm $pin] getNet]
}

# Adds a cell at x y (microns), for detailed placement to legalize.
proc add_cell {cell name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set report_file $build/reports/3_place/scan_chains.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-6s %-15s %-16s %7s %10s  %s" chain input output flops links_um "last flop"]
set chain 0
foreach order $chains {
    set net [pad_net pad_scan_in_$chain p2c]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} { error "pad_scan_in_$chain must drive a net with no load" }
    set length 0.0
    set previous ""
    foreach inst $order {
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] ne "NULL"} { error "[$inst getName]/$pin is connected already" }
        }
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "[$inst getName]_scan"]
            $q connect $net
        }
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }

    # The tie cell that held the pad low gives way to a gate on test_mode, next to the pad.
    set pad_pin [[[block] findInst pad_scan_out_$chain] findITerm c2p]
    set tie_net [$pad_pin getNet]
    $pad_pin disconnect
    if {$tie_net ne "NULL"} {
        set ties [lmap iterm [$tie_net getITerms] { $iterm getInst }]
        if {[llength $ties] != 1 || ![string match sg13g2_tie* [[[lindex $ties 0] getMaster] getName]]} {
            error "pad_scan_out_$chain was driven by more than a tie cell"
        }
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $tie_net
    }
    set box [$pad_pin getBBox]
    set gate [add_cell $scan_gate_cell scan_out_gate_$chain [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [$core yMin]]]
    set gated [odb::dbNet_create [block] scan_out_gated_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [pad_net pad_test_mode p2c]
    [$gate findITerm X] connect $gated
    $pad_pin connect $gated

    puts $report [format "%-6d %-15s %-16s %7d %10.0f  %s" $chain pad_scan_in_$chain pad_scan_out_$chain \
        [llength $order] $length [[lindex $order end] getName]]
    incr chain
}
close $report
puts [exec cat $report_file]

# FANOUT
# A flop whose Q already drove the library's fanout limit now drives one more, and repair_design would split
# its loads without regard to timing. The scan link and the least critical loads move behind a buffer instead.
estimate_parasitics -placement
set split 0
foreach pin [all_registers -edge_triggered -output_pins] {
    set loads {}
    set scan_load ""
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $load]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set scan_load $iterm
        } else {
            lappend loads [list [get_property $load slack_max] $iterm]
        }
    }
    set excess [expr {[llength $loads] + 1 - $scan_fanout}]
    if {$scan_load eq "" || $excess < 1 || $excess >= $scan_fanout} continue

    set behind [concat [list $scan_load] [lmap load [lrange [lsort -real -decreasing -index 0 $loads] 0 $excess-1] { lindex $load 1 }]]
    lassign {0.0 0.0} x y
    foreach iterm $behind {
        lassign [centre [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x / [llength $behind]}]
        set y [expr {$y + $load_y / [llength $behind]}]
    }
    set buffer [add_cell [lindex $scan_enable_buffers 0] scan_link_buffer_$split $x $y]
    set net [odb::dbNet_create [block] scan_link_$split]
    [$buffer findITerm A] connect [[sta::sta_to_db_pin $pin] getNet]
    [$buffer findITerm X] connect $net
    foreach iterm $behind {
        $iterm disconnect
        $iterm connect $net
    }
    incr split
}
puts "scan: $split flops at the fanout limit hand their scan link to a buffer"

# SCAN ENABLE
# scan_en reaches the flops through a tree of buffers with the library's fanout limit, each group taken in
# turn along a Hilbert curve over the core so that it stays compact. Every level up takes a stronger buffer.
# Position along a Hilbert curve through a grid of 1,024 by 1,024.
proc hilbert_index {x y} {
    set index 0
    for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
        set right [expr {($x & $side) > 0}]
        set up [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
proc tree_node {x y iterm} {
    set core [[block] getCoreArea]
    set grid_x [expr {int(1023 * ([um $x] - [$core xMin]) / [$core dx])}]
    set grid_y [expr {int(1023 * ([um $y] - [$core yMin]) / [$core dy])}]
    return [list [hilbert_index [expr {max(0, min(1023, $grid_x))}] [expr {max(0, min(1023, $grid_y))}]] $x $y $iterm]
}

set nodes [lsort -integer -index 0 [lmap inst $flops { tree_node {*}[centre $inst] [$inst findITerm SCE] }]]
set level 0
set buffers 0
while {[llength $nodes] > 1} {
    set cell [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
    set upper {}
    for {set first 0} {$first < [llength $nodes]} {incr first $scan_fanout} {
        set group [lrange $nodes $first [expr {$first + $scan_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / [llength $group]}]
        set name ${level}_[llength $upper]
        set buffer [add_cell $cell scan_enable_buffer_$name $x $y]
        set net [odb::dbNet_create [block] scan_enable_$name]
        [$buffer findITerm X] connect $net
        foreach node $group { [lindex $node 3] connect $net }
        lappend upper [tree_node $x $y [$buffer findITerm A]]
    }
    incr buffers [llength $upper]
    set nodes $upper
    incr level
}
[lindex $nodes 0 3] connect [pad_net pad_scan_en p2c]
puts "scan: scan_en drives [llength $flops] flops through $buffers buffers in $level levels"
global_connect

# The flow mode now times shift and capture, and no scan pin may be left open.
check_constraints

save_stage $build/3_2_scan.odb
