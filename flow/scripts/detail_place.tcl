source flow/scripts/common.tcl
source flow/scripts/regions.tcl
load_stage $build/3_2_scan.odb flow

set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell is placed now, so every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/3_place.odb
report_regions $build/reports/3_place/regions.rpt
