source flow/scripts/common.tcl
source flow/settings_route.tcl
source flow/scripts/antenna_rounds.tcl
load_stage $build/5_2_drt.odb flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -]

# ANTENNAS
antenna_rounds route
save_stage $build/5_route.odb
