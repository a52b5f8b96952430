source flow/scripts/common.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/scripts/parasitics.tcl
load_stage $build/5_6_eco_antennas.odb flow
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# Cells added by the tree, repair and antenna steps take their supply pins from the stored rules. The database
# and DEF are written ahead of extraction, which drops the router's patches.
global_connect
save_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v -remove_cells [concat $filler_cells $decap_cells $antenna_cell]
write_verilog $build/final_pg.v -include_pwr_gnd

# EXTRACTION
# The nominal SPEF goes to the hand-off, and each corner's beside it.
write_corner_parasitics final
