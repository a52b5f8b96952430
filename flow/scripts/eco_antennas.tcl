source flow/scripts/common.tcl
source flow/settings_route.tcl
load_stage $build/5_6_hold_func.odb flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -]
set reports $build/reports/5_route

# ANTENNAS AFTER THE ECO
# Nets that the ECO rerouted are checked again, in the same rounds as after the first route.
set round 0
while {[check_antennas -report_file $reports/antennas_eco_$round.rpt] && $round < 3} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin 20
    filler_placement $filler_cells
    check_placement -verbose
    detailed_route -output_drc $reports/drc_eco_$round.rpt -droute_end_iter $detail_route_iterations -or_seed 1 \
        -verbose 1
    incr round
}
puts "antenna repair rounds after the ECO: $round"
check_antennas -report_file $reports/antennas_final.rpt
save_stage $build/5_6_eco_antennas.odb
