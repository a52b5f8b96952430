source flow/scripts/common.tcl
read_db $build/2_2_pads.odb

# Finds the macros of one master whose names match a pattern, ordered by the number that the pattern captures.
proc find_macros {master pattern count} {
    set found {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} { lappend found [list $index $inst] }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master matching $pattern, found [llength $found]"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Places a macro with its lower left corner at x y (microns, snapped to the row and site grid of the core).
proc place_block {inst x y orientation} {
    global core_x core_y row_height site_width
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-45s %-3s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] $orientation \
        [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# MACROS BY ROLE
# A wrapper may hold its macro inside a generate block, which adds one level to the name.
set divider {[/.\\]+}
set block_level {(?:[A-Za-z0-9_]+[/.])?}
set input_macros [find_macros $sram_wide "^u_core${divider}u_inbuf${divider}u_mem_(\\d+)${divider}${block_level}u_sram\$" 4]
set output_macros [find_macros $sram_wide "^u_core${divider}u_outbuf${divider}u_mem_(\\d+)${divider}${block_level}u_sram\$" 2]
set profile_macro [find_macros $sram_narrow "^u_core${divider}u_sync_prof${divider}u_profile_mem${divider}${block_level}u_sram()\$" 1]
set save_macro [find_macros $sram_narrow "^u_core${divider}u_reloc${divider}u_save_mem${divider}${block_level}u_sram()\$" 1]

# CORE GEOMETRY
set core [[block] getCoreArea]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set core_right [dbu [$core xMax]]
set core_top [dbu [$core yMax]]
set middle_x [expr {($core_x + $core_right) / 2.0}]
set middle_y [expr {($core_y + $core_top) / 2.0}]
set row_height [dbu [[find_site $site] getHeight]]
set site_width [dbu [[find_site $site] getWidth]]
set wide_width [dbu [[[lindex $input_macros 0] getMaster] getWidth]]
set wide_height [dbu [[[lindex $input_macros 0] getMaster] getHeight]]
set narrow_width [dbu [[[lindex $profile_macro 0] getMaster] getWidth]]
set narrow_height [dbu [[[lindex $profile_macro 0] getMaster] getHeight]]

# Macro pins lie on the bottom edge: R0 faces them down, MX up.

# WEST BAND
# Two input pairs, each facing its own pin channel, with the middle channel between them on the west pads' row.
set pair_height [expr {2 * $wide_height + $input_pair_channel}]
set pair_low [expr {$middle_y - $input_middle_channel / 2.0 - $pair_height}]
set pair_high [expr {$middle_y + $input_middle_channel / 2.0}]
if {$pair_low < $core_y || $pair_high + $pair_height > $core_top} {
    error "the core is too short for the west band"
}
lassign $input_macros macro_0 macro_1 macro_2 macro_3
place_block $macro_0 $core_x $pair_low MX
place_block $macro_1 $core_x [expr {$pair_low + $wide_height + $input_pair_channel}] R0
place_block $macro_2 $core_x $pair_high MX
place_block $macro_3 $core_x [expr {$pair_high + $wide_height + $input_pair_channel}] R0

# NORTH-WEST
# The profile macro sits against the top of the core beside the west band, pins down over sync_prof.
place_block $profile_macro [expr {$core_x + $wide_width + 2 * $macro_halo}] [expr {$core_top - $narrow_height}] R0

# SOUTH CENTRE
# The save macro sits against the bottom of the core under the lanes, pins up.
place_block $save_macro [expr {$middle_x - $narrow_width / 2.0}] $core_y MX

# EAST BAND
# The output pair faces a channel on the east pads' row that holds the output FIFO and launch registers.
lassign $output_macros macro_0 macro_1
set east_x [expr {$core_right - $wide_width}]
place_block $macro_0 $east_x [expr {$middle_y - $output_channel / 2.0 - $wide_height}] MX
place_block $macro_1 $east_x [expr {$middle_y + $output_channel / 2.0}] R0

# KEEP-OUTS
# Rows are cut back from every macro by the halo, so no cell can be placed in it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $build/2_floorplan.odb
