source flow/scripts/common.tcl

# The tree is judged at the typical corner in functional mode, with every clock gate open and the clocks at
# their SDC frequencies, which is the tree's draw at full load.
set stage $::env(TREE_STAGE)
read_db $build/$stage.odb
lassign [view_corner typ_1p20V_25C] corner role libraries
define_corners $corner
foreach library $libraries { read_liberty -corner $corner $library }
read_mode func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE CELLS
# Every buffer, inverter and delay cell that a clock passes, from the three clock pads down. Gates and muxes
# are counted apart, since the RTL fixes them.
proc walk {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            lappend ::tree_cells $inst
            set output X
        } elseif {[string match sg13g2_inv_* $cell]} {
            lappend ::tree_cells $inst
            set output Y
        } elseif {$cell in {sg13g2_slgcp_1 sg13g2_lgcp_1} && $pin eq "CLK"} {
            lappend ::gate_cells $inst
            set output GCLK
        } elseif {[string match sg13g2_mux2_* $cell] && $pin in {A0 A1}} {
            lappend ::gate_cells $inst
            set output X
        } else {
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { walk $next }
    }
}

proc sta_cells {insts} {
    return [lmap inst [lsort -unique $insts] {sta::find_instance [$inst getName]}]
}

set tree_cells {}
set gate_cells {}
foreach port {clk in_clk spi_sclk} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side ne "NULL"} { walk [$core_side getNet] }
    }
}

set tree_cells [lsort -unique $tree_cells]
set gate_cells [lsort -unique $gate_cells]
set counts {}
set area 0.0
foreach inst $tree_cells {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
puts "$stage: [llength $tree_cells] tree cells, [format %.0f $area] um2, [llength $gate_cells] gates and muxes"
dict for {cell count} $counts { puts [format "  %-24s %5d" $cell $count] }

# POWER
proc power_sum {insts} {
    set scene [sta::find_scene $::corner]
    set sum {0.0 0.0 0.0 0.0}
    foreach inst [sta_cells $insts] {
        set sum [lmap total $sum value [sta::instance_power $inst $scene] {expr {$total + $value * 1e3}}]
    }
    return $sum
}

report_power -corner $corner
foreach name {tree gates} insts [list $tree_cells $gate_cells] {
    puts [format "%s power (mW): internal %.3f switching %.3f leakage %.6f total %.3f" $name {*}[power_sum $insts]]
}
