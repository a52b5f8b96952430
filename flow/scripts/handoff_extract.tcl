set source $::env(HANDOFF_SOURCE)
set directory $::env(FLOW_BUILD)/handoff
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The kit's rules hold one process model, which the flow extracts as its nominal corner. The hand-off names
# its SPEF after that corner, so rules with more models must stop here rather than lose the others.
set f [open $rules r]
set models [regexp -all -line {^DensityModel [0-9]+$} [read $f]]
close $f
if {$models != 1} {
    error "$rules holds $models process models, the hand-off writes one SPEF"
}

read_db $source/final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $directory/karibib_nominal.spef.partial
file rename -force $directory/karibib_nominal.spef.partial $directory/karibib_nominal.spef
