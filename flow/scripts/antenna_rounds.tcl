# Checks antennas on the routed wires and repairs them in up to three rounds. The rows are full of filler
# cells, so the diodes get room by taking the fillers out first, and the fillers go back in the gaps that are
# left. Each round reroutes only the nets that it touched.
proc antenna_rounds {name} {
    set reports $::build/reports/5_route
    file mkdir $reports
    set round 0
    while {[check_antennas -report_file $reports/antennas_${name}_$round.rpt] && $round < 3} {
        remove_fillers
        repair_antennas $::antenna_cell -ratio_margin 20
        filler_placement $::filler_cells
        check_placement -verbose
        detailed_route -output_drc $reports/drc_${name}_$round.rpt -droute_end_iter $::detail_route_iterations \
            -or_seed 1 -verbose 1
        incr round
    }
    set left [check_antennas -report_file $reports/antennas_$name.rpt]
    puts "antennas ($name): $round repair rounds, $left nets still over the ratio"
}
