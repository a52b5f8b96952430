source flow/scripts/common.tcl
source flow/settings_route.tcl

set mode $::env(CLOCK_MODE)
set stage $::env(CLOCK_STAGE)
set limit [expr {[info exists ::env(CLOCK_OFFSET_LIMIT)] ? $::env(CLOCK_OFFSET_LIMIT) : $clock_offset_limit}]
load_stage $build/$stage.odb $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SINKS
# The clk tree ends at the test-mode muxes, where the in_clk and spi_sclk trees begin. The out_clk pad and
# the macros are listed apart, since neither counts toward a register mean.
proc walk {net through_mux} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {$cell in {sg13g2_slgcp_1 sg13g2_lgcp_1} && $pin eq "CLK"} { set output GCLK }
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} { set output X }
        if {[string match sg13g2_inv_* $cell]} { set output Y }
        if {[string match sg13g2_mux2_* $cell]} {
            if {!$through_mux} continue
            set output X
        }
        if {$output eq ""} {
            lappend found $iterm
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend found {*}[walk $next $through_mux] }
    }
    return $found
}

proc core_net {port side} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
        set pin [[$iterm getInst] findITerm $side]
        if {$pin ne "NULL"} { return [$pin getNet] }
    }
    error "no pad net for $port"
}

# The test-mode mux of a functional clock, found through any buffers behind its pad.
proc mux_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $cell] && [[$iterm getMTerm] getName] eq "A0"} {
            return [[$inst findITerm X] getNet]
        }
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set found [mux_output [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} { return $found }
        }
    }
    return NULL
}

proc functional_root {port} {
    set net [mux_output [core_net $port p2c]]
    if {$net eq "NULL"} { error "no test-mode mux behind $port" }
    return $net
}

set trees [list clk [walk [core_net clk p2c] 0] in_clk [walk [functional_root in_clk] 1] \
    spi_sclk [walk [functional_root spi_sclk] 1]]

# ARRIVALS
# Late arrivals are the slow corner's and early ones the fast corner's. A register behind an inverter takes
# its clock half a period late, so the earlier edge at its pin is the one that the source's rising edge made.
proc arrival {iterm side} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {min([get_property $pin arrival_${side}_rise], [get_property $pin arrival_${side}_fall])}]
}

proc kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} { return macros }
    if {[string match sg13g2_IOPad* [$master getName]]} { return pads }
    return registers
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set path $build/reports/$stage/clocks_$mode.txt
if {[info exists ::env(CLOCK_REPORT)]} { set path $::env(CLOCK_REPORT) }
file mkdir [file dirname $path]
set report [open $path.partial w]
puts $report "mode $mode: $stage, propagated clocks, estimated parasitics, slow late and fast early arrivals in ns"
puts $report [format "%-9s %-9s %6s %7s %7s %7s %7s %7s %7s" tree sinks count \
    slow_min slow_mean slow_max fast_min fast_mean fast_max]
foreach {tree iterms} $trees {
    foreach group {registers macros pads} {
        set members [lmap iterm $iterms {expr {[kind $iterm] eq $group ? $iterm : [continue]}}]
        if {![llength $members]} continue
        set late [lmap iterm $members {arrival $iterm max}]
        set early [lmap iterm $members {arrival $iterm min}]
        dict set arrivals $tree $group [list $late $early]
        puts $report [format "%-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $tree $group [llength $members] \
            {*}[statistics $late] {*}[statistics $early]]
    }
}

# SHIFT OFFSET
# In shift the in_clk and spi_sclk registers run on clk through the test-mode muxes, and the port registers
# among them must sit near the clk register mean. Every register of both trees is held to the limit.
set failed 0
if {$mode eq "shift"} {
    lassign [dict get $arrivals clk registers] clk_late clk_early
    set late_mean [lindex [statistics $clk_late] 1]
    set early_mean [lindex [statistics $clk_early] 1]
    foreach tree {in_clk spi_sclk} {
        lassign [dict get $arrivals $tree registers] late early
        set late_offsets [lmap value $late {expr {$value - $late_mean}}]
        set early_offsets [lmap value $early {expr {$value - $early_mean}}]
        set worst [tcl::mathfunc::max {*}[lmap value [concat $late_offsets $early_offsets] {expr {abs($value)}}]]
        set verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
        if {$worst > $limit} { incr failed }
        lassign [statistics $late_offsets] late_least - late_most
        lassign [statistics $early_offsets] early_least - early_most
        puts $report [format "%s %s registers from the clk mean: slow %+.3f to %+.3f, fast %+.3f to %+.3f, worst %.3f against %.3f" \
            $verdict $tree $late_least $late_most $early_least $early_most $worst $limit]
    }
}
close $report
file rename -force $path.partial $path
puts [exec cat $path]
if {$failed} {
    error "$failed register groups are further than $limit ns from the clk mean in shift"
}
