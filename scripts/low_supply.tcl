set build [file join [pwd] $::env(LOW_SUPPLY_BUILD)]
set deck [file join [pwd] $::env(LOW_SUPPLY_DECK)]
set odb $::env(LOW_SUPPLY_DB)
set spef $::env(LOW_SUPPLY_SPEF)
set libraries $::env(LOW_SUPPLY_LIBS)
set signoff_slack $::env(LOW_SUPPLY_SIGNOFF_SLACK)
set tolerance $::env(LOW_SUPPLY_TOLERANCE)
set reference 1.08
set supplies {1.049 1.031 1.012}
set cells {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_buf_8 sg13g2_sdfrbpq_1}

proc fail {message} {
    puts "LOW SUPPLY FAIL: $message"
    exit 1
}

foreach file [concat $deck $odb $spef $libraries] {
    if {![file readable $file]} { fail "missing input $file" }
}

# CELL DELAYS
# ngspice reads the kit's .spiceinit from the folder it runs in, and that file finds the models through PDK.
# ngspice evaluates the devices with OpenMP on every core unless told otherwise.
set spice $build/spice
file mkdir $spice
file copy -force $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $spice/.spiceinit
set ::env(PDK) ihp-sg13g2
set ::env(OMP_NUM_THREADS) 4
set log $spice/[file rootname [file tail $deck]].log
set here [pwd]
cd $spice
if {[catch {exec timeout 600 ngspice -b $deck > $log 2>@1} message]} {
    fail "ngspice: $message (see $log)"
}
cd $here

# A delay line holds the cell, the supply and its rise and fall delays in seconds.
set delays {}
set channel [open $log]
while {[gets $channel line] >= 0} {
    if {![string match "delay *" $line]} continue
    if {[llength $line] != 5} { fail "unparsed line in $log: $line" }
    lassign $line - cell supply rise fall
    foreach value [list $supply $rise $fall] {
        if {![string is double -strict $value] || $value <= 0} { fail "unparsed line in $log: $line" }
    }
    dict set delays $cell [format %.3f $supply] [list $rise $fall]
}
close $channel

# A cell's ratio is the larger of its rise and fall ratios, and the largest cell ratio is applied.
set table [open $build/ratios.tsv w]
puts $table "cell\tsupply_v\trise_ps\tfall_ps\tratio"
set applied {}
foreach supply [concat $reference $supplies] {
    dict set applied $supply 0
    foreach cell $cells {
        foreach key [list $supply $reference] {
            if {![dict exists $delays $cell [format %.3f $key]]} { fail "no $cell delay at $key V in $log" }
        }
        lassign [dict get $delays $cell [format %.3f $supply]] rise fall
        lassign [dict get $delays $cell [format %.3f $reference]] reference_rise reference_fall
        set ratio [expr {max($rise / $reference_rise, $fall / $reference_fall)}]
        if {$ratio > [dict get $applied $supply]} { dict set applied $supply $ratio }
        set line [format "%s\t%.3f\t%.1f\t%.1f\t%.4f" $cell $supply [expr {$rise * 1e12}] [expr {$fall * 1e12}] $ratio]
        puts $table $line
        puts "RATIO $line"
    }
}
close $table

# The kit's slow Liberty also comes at 1.35 V, so the deck's delay ratio from 1.35 to 1.08 V can be held against
# the ratio of the two tables.
foreach cell $cells {
    if {![dict exists $delays $cell 1.350]} { fail "no $cell delay at 1.35 V in $log" }
    lassign [dict get $delays $cell 1.350] rise fall
    lassign [dict get $delays $cell [format %.3f $reference]] reference_rise reference_fall
    puts [format "DECK 1.08/1.35 %s %.3f %.3f" $cell [expr {$reference_rise / $rise}] [expr {$reference_fall / $fall}]]
}

# DESIGN
foreach library $libraries { read_liberty $library }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source constraints/func.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

# The OCV derates come from constraints/environment.sdc. Cell delays at a lower supply are scaled on top of them,
# on the clock and data paths alike. The SRAM Liberty is set apart so that the macros can be held at 1.08 V,
# and the setup and recovery times can be scaled as well.
set srams [get_lib_cells */RM_IHPSG13_*]
if {![llength $srams]} { fail "no SRAM in the libraries" }

proc time_at {ratio {sram_ratio {}} {check_ratio 1.0}} {
    if {$sram_ratio eq {}} { set sram_ratio $ratio }
    set_timing_derate -early [expr {0.95 * $ratio}] -cell_delay
    set_timing_derate -late [expr {1.05 * $ratio}] -cell_delay
    set_timing_derate -early [expr {0.95 * $sram_ratio}] -cell_delay $::srams
    set_timing_derate -late [expr {1.05 * $sram_ratio}] -cell_delay $::srams
    set_timing_derate -early $check_ratio -cell_check
    set_timing_derate -late $check_ratio -cell_check
    set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "no setup path at ratio $ratio" }
    return [lrange $ends 0 4]
}

proc slack {end} {
    format %.4f [get_property $end slack]
}

proc endpoint {end} {
    return "[get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
}

# SIGN-OFF SUPPLY
set ends [time_at 1.0]
set worst [slack [lindex $ends 0]]
foreach end $ends { puts "ENDPOINT $reference [slack $end] [endpoint $end]" }
puts "FIGURE setup_at_supply_ns $reference $worst"
report_checks -path_delay max -format full_clock_expanded -digits 4 > $build/setup_$reference.rpt
set offset [expr {$worst - $signoff_slack}]
if {abs($offset) > $tolerance} {
    fail [format "worst setup %.4f ns at %s V is %.4f ns from the sign-off's %.4f ns" $worst $reference $offset $signoff_slack]
}
puts [format "REPRODUCED %.4f ns against the sign-off's %.4f ns" $worst $signoff_slack]

# LOW SUPPLIES
foreach supply $supplies {
    set ratio [format %.4f [dict get $applied $supply]]
    set ends [time_at $ratio]
    foreach end $ends { puts "ENDPOINT $supply [slack $end] [endpoint $end]" }
    puts "FIGURE setup_at_supply_ns $supply [slack [lindex $ends 0]] ratio $ratio"
    report_checks -path_delay max -format full_clock_expanded -digits 4 > $build/setup_$supply.rpt

    set end [lindex [time_at $ratio $ratio $ratio] 0]
    puts "FIGURE setup_checks_scaled_ns $supply [slack $end] [endpoint $end]"
    set end [lindex [time_at $ratio 1.0] 0]
    puts "FIGURE setup_srams_at_1.08_ns $supply [slack $end] [endpoint $end]"
}

# REGIONS
# Each cell at the lowest steady supply of its own floorplan region, from the transient run's region table.
# A region above 1.08 V is held at the sign-off's delays, and the ratio between the deck's supplies is
# interpolated linearly.
if {![info exists ::env(LOW_SUPPLY_REGIONS)]} exit
set region_table $::env(LOW_SUPPLY_REGIONS)
set transient $::env(LOW_SUPPLY_TRANSIENT)
foreach file [list $region_table $transient] {
    if {![file readable $file]} { fail "missing input $file" }
}

set region_supply {}
set channel [open $transient]
while {[gets $channel line] >= 0} {
    if {[regexp {^TRANSIENT lowest (\S+) lock \S+ V steady (\S+) V$} $line -> region supply]} {
        dict set region_supply [string map {_ { }} $region] $supply
    }
}
close $channel

set points [lsort -real -decreasing [concat $reference $supplies]]
proc ratio_at {supply} {
    if {$supply >= $::reference} { return 1.0 }
    foreach high [lrange $::points 0 end-1] low [lrange $::points 1 end] {
        if {$supply >= $low || $low == [lindex $::points end]} {
            set high_ratio [dict get $::applied $high]
            set low_ratio [dict get $::applied $low]
            return [expr {$high_ratio + ($low_ratio - $high_ratio) * ($high - $supply) / ($high - $low)}]
        }
    }
}

set members {}
set channel [open $region_table]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance region
    dict set members $instance $region
}
close $channel

set groups {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $members $name]} {
        dict lappend groups [dict get $members $name] $cell
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isPad]} {
        dict lappend groups "pad ring" $cell
    } else {
        fail "no region for $name in $region_table"
    }
}
time_at 1.0
dict for {region cells} $groups {
    # The transient models the core regions only, so the pads keep the sign-off's delays.
    if {$region in {outside "pad ring"}} continue
    if {![dict exists $region_supply $region]} { fail "no steady supply for region $region in $transient" }
    set supply [dict get $region_supply $region]
    set ratio [ratio_at $supply]
    set_timing_derate -early [expr {0.95 * $ratio}] -cell_delay $cells
    set_timing_derate -late [expr {1.05 * $ratio}] -cell_delay $cells
    puts [format "REGION %-12s %6.4f V ratio %.4f cells %d" $region $supply $ratio [llength $cells]]
}
set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 4] {
    set instance [file dirname [get_full_name [get_property $end endpoint]]]
    set region [expr {[dict exists $members $instance] ? [dict get $members $instance] : "port"}]
    puts "ENDPOINT region [slack $end] [endpoint $end] ($region)"
}
puts "FIGURE setup_at_region_supply_ns [slack [lindex $ends 0]]"
report_checks -path_delay max -format full_clock_expanded -digits 4 > $build/setup_regions.rpt
