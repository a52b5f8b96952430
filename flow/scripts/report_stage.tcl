source flow/scripts/common.tcl

set mode $::env(KARIBIB_MODE)
set stage $::env(KARIBIB_STAGE)
set directory $build/reports/$stage/$mode
load_stage $build/$stage.odb $mode 0

# Placed stages estimate wires from placement; the routed database is read with its extracted parasitics.
if {$stage eq "final"} {
    source flow/settings_eco.tcl
    source flow/scripts/parasitics.tcl
    set_propagated_clock [all_clocks]
    read_corner_parasitics final $mode
    set parasitics "each corner's extracted parasitics"
} elseif {$stage eq "3_place"} {
    estimate_parasitics -placement
    set parasitics "ideal clocks, estimated parasitics"
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics "propagated clocks, estimated parasitics"
}

# Worst and total negative slack of one path group at one corner, for setup (max) or hold (min).
proc group_slack {group corner side} {
    set worst [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} { return {} }
    # Path ends die with the next search, so the worst slack is read first.
    set worst [[lindex $worst 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$path slack]}]
    }
    return [list [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

# Setup and hold by path group, each group named after its capturing clock.
set failed [corner_reports [mode_corners $mode] $directory {
    set f [open $report w]
    puts $f "mode $mode corner $corner: $stage, $parasitics, 5% derates and the SDC's uncertainty"
    puts $f [format "%-14s %-6s %10s %12s" group check wns_ns tns_ns]
    foreach group [sta::path_group_names] {
        foreach side {max min} check {setup hold} {
            set figures [group_slack $group $corner $side]
            if {![llength $figures]} continue
            puts $f [format "%-14s %-6s %10.3f %12.3f" [string map {" " _} $group] $check {*}$figures]
        }
    }
    close $f
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}]

if {$failed} {
    puts "$failed of [llength [mode_corners $mode]] corners of mode $mode gave no report"
    exit 3
}
