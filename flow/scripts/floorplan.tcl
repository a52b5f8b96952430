source flow/scripts/common.tcl
load_stage $build/1_synth.odb flow

# NETLIST
# Tie cells first, so that no buffer removal leaves one driving many loads.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI

# Placement resizes from scratch, so the buffers that ABC left are removed.
remove_buffers

# SCAN FLOPS
# The swap comes before the power grid, which makes scan_replace crash on this kit. The chains are
# stitched by location after placement.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# OUTLINE
# The core holds the scan netlist's cells and the macros at the target utilization, and is square and a whole
# number of rows high. The die adds the core ring space, the pad ring, the bond pads and the seal ring offset.
set cells [std_cell_area]
set blocks [macro_area]
set row_height [dbu [[find_site $site] getHeight]]
set site_width [dbu [[find_site $site] getWidth]]
set core_side [expr {sqrt(($cells + $blocks) / $core_utilization)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
set core_margin [expr {$io_offset + $io_length + $core_ring_space}]
set die_side [expr {ceil(($core_side + 2 * $core_margin) / 10.0) * 10.0}]
set core_x [expr {round(($die_side - $core_side) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f um, die %.0f um" $cells $blocks $core_side $die_side]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage $build/2_1_floorplan.odb
