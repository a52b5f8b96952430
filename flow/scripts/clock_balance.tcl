source flow/scripts/common.tcl
source flow/settings_route.tcl
load_stage $build/4_1_tree.odb flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]
estimate_parasitics -placement

# The tree stage balances each net with the insertion that it measured below, but legalization and the final
# wires leave some branches apart. Every branch of a clock net is delayed here to the latest arrival below
# that net, from the root down, so that all registers of a clock meet at its latest arrival.

# CLOCK NETWORK
# A load passes the clock on through a buffer, an inverter, a clock gate or a multiplexer's functional
# input. The test input of a clock mux belongs to the other clock, and ends the walk, as does the out_clk pad,
# which forwards the clock and is no register.
proc clock_output {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} { return X }
    if {[string match sg13g2_inv_* $cell]} { return Y }
    if {$cell in {sg13g2_slgcp_1 sg13g2_lgcp_1} && $pin eq "CLK"} { return GCLK }
    if {[string match sg13g2_mux2_* $cell]} { return [expr {$pin eq "A0" ? "X" : "none"}] }
    if {[string match sg13g2_IOPad* $cell]} { return none }
    return ""
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latency from the source's rising edge. A register behind an inverter sees its rising edge half a period
# late, so the earlier of the two edges is the one that the source's rising edge made.
proc arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Latest arrival at a register or macro clock pin below a load, from the present timing.
proc latest_below {iterm} {
    set name [pin_name $iterm]
    if {[info exists ::latest($name)]} { return $::latest($name) }
    set output [clock_output $iterm]
    if {$output eq "none"} {
        set value ""
    } elseif {$output eq ""} {
        set value [arrival $iterm]
        lappend ::leaves $iterm
    } else {
        set value ""
        set net [[[$iterm getInst] findITerm $output] getNet]
        if {$net ne "NULL"} {
            foreach load [load_pins $net] {
                set below [latest_below $load]
                if {$below ne "" && ($value eq "" || $below > $value)} { set value $below }
            }
        }
    }
    set ::latest($name) $value
    return $value
}

# DELAY CHAINS
# Cells go in one at a time in front of the load pin, and the measured gain of each kind guides the next
# choice. Every chain ends on a buffer, so that a register's clock pin keeps a sharp edge.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
array set gain {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd2_1 0.6 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.1}
set balance_tolerance 0.08
set inserted 0

proc insert_cell {iterm cell {prefix clock_balance}} {
    set name [incr ::inserted]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins [pin_name $iterm]]] \
        -buffer_name ${prefix}_$name -net_name ${prefix}_net_$name \
        -location [list [dbu $x] [dbu $y]]
}

proc add_delay {iterm delay} {
    set start [arrival $iterm]
    set target [expr {$start + $delay}]
    set remaining $delay
    while {$remaining > $::balance_tolerance + 0.1} {
        set chosen sg13g2_buf_2
        foreach cell $::delay_cells {
            if {$::gain($cell) <= $remaining} { set chosen $cell; break }
        }
        set before [arrival $iterm]
        insert_cell $iterm $chosen
        set after [arrival $iterm]
        if {$after - $before > 0.01} { set ::gain($chosen) [expr {$after - $before}] }
        set remaining [expr {$target - $after}]
    }
    insert_cell $iterm sg13g2_buf_2
}

proc balance_net {net} {
    set loads {}
    set latest ""
    foreach load [load_pins $net] {
        set below [latest_below $load]
        if {$below eq ""} continue
        lappend loads [list $load $below]
        if {$latest eq "" || $below > $latest} { set latest $below }
    }
    foreach entry $loads {
        lassign $entry load below
        set output [clock_output $load]
        if {$latest - $below > $::balance_tolerance} {
            add_delay $load [expr {$latest - $below}]
        }
        if {$output ni {"" none}} {
            set next [[[$load getInst] findITerm $output] getNet]
            if {$next ne "NULL"} { balance_net $next }
        }
    }
}

# CLOCKS
# Each clock is balanced from the core-side net of its pad.
foreach clock {clk in_clk spi_sclk} {
    array unset ::latest
    foreach iterm [[[[block] findBTerm $clock] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side ne "NULL"} { set root [$core_side getNet] }
    }
    set before $inserted
    set leaves {}
    balance_net $root
    puts "clock $clock: [expr {$inserted - $before}] cells inserted below [$root getName]"
    set balanced($clock) $leaves
}

# SYMBOL OUTPUTS
# out_clk leaves through the same kind of pad as the data, from the in_clk tree ahead of the launch registers,
# so data launched on the same edge can reach its pad first and break the outputs' zero hold budget at the
# fast corner. Three delay cells ahead of each data pad keep it behind the clock; two left 10 ps at the fast
# corner with one corner loaded. Setup has about 50 ns spare.
foreach port {out_symbol[0] out_symbol[1] out_symbol[2] out_symbol[3] out_symbol[4] out_symbol[5] out_symbol[6]
              out_symbol[7] out_seg_sync out_field_sync out_valid} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm c2p]
        if {$core_side eq "NULL"} continue
        foreach stage {1 2 3} {
            insert_cell $core_side sg13g2_dlygate4sd3_1 output_delay
        }
    }
}

# Spread of the register and macro clock arrivals of each clock, after legalization.

detailed_placement
estimate_parasitics -placement
foreach clock [array names balanced] {
    set arrivals [lmap iterm $balanced($clock) {arrival $iterm}]
    puts [format "clock %s: %d registers and macros, latency %.3f to %.3f ns" $clock \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_worst_slack -max
report_worst_slack -min
save_stage $build/4_2_balance.odb
