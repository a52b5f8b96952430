source flow/scripts/views.tcl
source $::env(FLOW_BUILD)/views.tcl
set directory $::env(FLOW_BUILD)/handoff
set mode $::env(HANDOFF_MODE)

foreach library [lindex [view_corner [lindex [mode_corners $mode] 0]] 2] {
    read_liberty $library
}
read_verilog $directory/karibib.v
link_design karibib

# The mode's SDC is handed off only once it reads onto the hand-off netlist without a warning, since the timer
# alone only warns where a constraint names an object that the netlist lacks.
sta::redirect_string_begin
read_mode $mode
set warnings [string trim [sta::redirect_string_end]]
if {$warnings ne ""} {
    error "constraints of mode $mode on the hand-off netlist: $warnings"
}
puts "mode $mode: [llength [all_clocks]] clocks, no warning"
file copy -force [lindex [view_mode $mode] 1] $directory/constraints/
