source flow/settings.tcl
source flow/settings_route.tcl
set source $::env(HANDOFF_SOURCE)
set directory $::env(FLOW_BUILD)/handoff
read_db $source/final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $directory/karibib.lef

# NETLISTS
# The logical netlist leaves out the cells that neither switch nor load a net: core fillers, decap cells, pad
# fillers and corners, and the bond pads. Antenna diodes stay, since their pins load nets and the SPEF names them.
set physical_cells [concat $filler_cells $decap_cells $pad_fillers $pad_corner $bond_pad]
write_verilog -remove_cells $physical_cells $directory/karibib.v
write_verilog -include_pwr_gnd $directory/karibib_pg.v.partial
file rename -force $directory/karibib_pg.v.partial $directory/karibib_pg.v
