source flow/settings.tcl
read_db $::env(FLOW_BUILD)/5_0_decap.odb

# Decap cells alone, over the macros, pads and grid.
set die [[ord::get_db_block] getDieArea]
file mkdir $::env(FLOW_BUILD)/reports/5_0_decap
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 800 \
    $::env(FLOW_BUILD)/reports/5_0_decap/layout.png
exit
