source flow/scripts/common.tcl
source flow/settings_route.tcl
load_stage $build/5_0_decap.odb flow
set_propagated_clock [all_clocks]

# The flow leaves output hold alone, as in clock tree repair: two corners in one session mix the forwarded
# clock's latency.
set_false_path -hold -to [get_ports {out_symbol[*] out_seg_sync out_field_sync out_valid}]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna areas, so the router can't see a long net that charges a macro input
# or the gate that a macro output drives. A diode goes beside every such pin before routing.
proc add_diode {net x y} {
    set master [[ord::get_db] findMaster $::antenna_cell]
    set name "macro_diode_[incr ::diode_count]"
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set diode_count 0
foreach macro [macros] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink getInst] eq $macro || ![$sink isInputSignal]} continue
            lassign [[$sink getInst] getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "macro antenna diodes: $diode_count"
global_connect
detailed_placement

# GLOBAL ROUTE
set congestion $build/reports/5_route/congestion.rpt
file mkdir [file dirname $congestion]
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Timing is repaired after the clock tree and, if needed, by an ECO on the routed database. Global-route
# parasitics read setup about 0.6 ns worse than extraction does, and repair_design here rerouted after every
# batch, which took over 12 minutes without a net repaired.

# ANTENNAS AND FILL
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
filler_placement $filler_cells
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
save_stage $build/5_1_grt.odb
