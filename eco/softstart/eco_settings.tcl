# NETLIST
# Synthesis maps flops to sg13g2_dfrbpq cells; the flow's scan_replace swaps them for these.
set eco_scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set eco_centroid_pins 40          ;# nets with more pins are left out of a new cell's starting place
set scan_input_drivers {{pad_scan_in_0 p2c} {pad_scan_in_1 p2c} {pad_scan_in_2 p2c} {pad_scan_in_3 p2c}}

# PLACEMENT
set eco_wide_cell 8.0             ;# um; wider new cells take the place of decap cells
set eco_decap_reach 500.0         ;# um from a wide cell's starting place to the decap it replaces
set eco_max_displacement {800 200}  ;# um; a wide cell with no decap run in reach goes to the nearest free sites
