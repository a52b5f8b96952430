source flow/scripts/views.tcl
source $::env(FLOW_BUILD)/views.tcl
set directory $::env(FLOW_BUILD)/handoff
set corner $::env(HANDOFF_CORNER)

# One corner a session, since with several loaded a fast view takes the slow corner's delays.
define_corners $corner
foreach library [lindex [view_corner $corner] 2] {
    read_liberty -corner $corner $library
}

# The model is timed on the hand-off netlist and SPEF. The database names a cloned clock mux with an escaped
# slash that its own SPEF writes plain, so read there the clone's nets would go without parasitics.
read_verilog $directory/karibib.v
link_design karibib

# The timer alone only warns where the SDC names an object that the netlist lacks, so that stops here.
sta::redirect_string_begin
read_mode func
set warnings [sta::redirect_string_end]
if {[regexp -line {^Warning.* not found\.$} $warnings line]} {
    error "the SDC names an object that the hand-off netlist lacks: $line"
}
set_propagated_clock [all_clocks]
read_spef $directory/karibib_nominal.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "the SPEF leaves drivers partly unannotated: $annotation"
}

# The board's driving cell would otherwise be counted into every input arc of the model.
set_drive 0 [all_inputs]
write_timing_model -library_name karibib_$corner $directory/karibib_$corner.lib.partial
file rename -force $directory/karibib_$corner.lib.partial $directory/karibib_$corner.lib
