# Run in openroad: the floorplan region of every core instance. Environment: REGION_DB, OUTPUT (table).
source flow/settings.tcl
source flow/scripts/regions.tcl
read_db $::env(REGION_DB)

# A cell counts where its centre is, as in the region densities. The database escapes the brackets of
# generated names, and the timer and the IR run write them plain.
set regions [region_boxes]
set channel [open $::env(OUTPUT) w]
puts $channel "instance\tregion\tmaster"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found outside
    dict for {region area} $regions {
        if {[inside $x $y $area]} {
            set found $region
            break
        }
    }
    dict incr counts $found
    puts $channel [join [list [string map {\\ {}} [$inst getName]] $found [$master getName]] \t]
}
close $channel
dict for {region count} $counts { puts "transient_regions: $region $count instances" }
