source flow/scripts/common.tcl
source flow/settings_route.tcl
load_stage $build/5_4_eco.odb shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]
source flow/scripts/eco_route.tcl

remove_fillers
global_route -start_incremental
eco_snapshot

# SHIFT MODE HOLD
# The functional ECO joined the in_clk mux clone's test input, so the input FIFO registers behind it are
# clocked in test mode for the first time, and their chain links need the hold repair that the clock tree
# stage gave every other link.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ROUTING
eco_route {} eco_shift
save_stage $build/5_5_eco_shift.odb
