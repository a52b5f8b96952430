# Run in sta: worst clk setup slack between each pair of floorplan regions at the slow corner, the margin that
# an arrival offset between two regions' clock subtrees takes from. Environment: NETLIST, SPEF (slow corner),
# REGIONS (table of transient_regions.tcl), OUTPUT (table).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES AND DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design karibib
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# REGIONS
set region [dict create]
set channel [open $::env(REGIONS)]
gets $channel header
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        puts "FAIL unparsed line in $::env(REGIONS): $line"
        exit 1
    }
    dict set region [lindex $fields 0] [lindex $fields 1]
}
close $channel

# WORST PATH BY PAIR
# One path for each clk endpoint, which is the endpoint's worst, so the pair's figure is exact for the pairs
# whose paths are the worst at their endpoints and an upper bound on the slack for the rest.
set worst [dict create]
set paths [find_timing_paths -path_delay max -from [get_clocks clk] -to [get_clocks clk] \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_full_name [sta::Pin_instance [get_property $path startpoint]]]
    set end [get_full_name [sta::Pin_instance [get_property $path endpoint]]]
    if {![dict exists $region $start] || ![dict exists $region $end]} continue
    set pair "[dict get $region $start]\t[dict get $region $end]"
    set slack [get_property $path slack]
    if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} { dict set worst $pair $slack }
}
if {![dict size $worst]} {
    puts "FAIL no clk path between placed cells"
    exit 1
}

set channel [open $::env(OUTPUT) w]
puts $channel "launch\tcapture\tslack_ns"
dict for {pair slack} $worst { puts $channel "$pair\t[format %.3f $slack]" }
close $channel
puts "region_setup: [llength $paths] endpoints, [dict size $worst] region pairs"
