source flow/scripts/common.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/scripts/antenna_rounds.tcl
load_stage $build/5_6_hold_shift.odb flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -]

# DIODE NAMES
# repair_antennas names its next diode ANTENNA_<count + 1> and crashes when that name is taken. The flow-mode
# hold stage takes out far macro pin diodes, some of them the router's, so the diodes are numbered again from
# 1 before the rounds. The first antenna stage comes before any diode is taken out and needs no renumbering.
set diodes {}
foreach inst [[block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { lappend diodes [list $index $inst] }
}
set number 0
foreach diode [lsort -integer -index 0 $diodes] { [lindex $diode 1] rename "antenna_renumbered_[incr number]" }
set number 0
foreach diode [lsort -integer -index 0 $diodes] { [lindex $diode 1] rename "ANTENNA_[incr number]" }
puts "eco: [llength $diodes] antenna diodes numbered 1 to $number"

# ANTENNAS AFTER THE ECO
# Nets that the ECO rerouted are checked again, in the same rounds as after the first route.
antenna_rounds eco
save_stage $build/5_6_eco_antennas.odb
