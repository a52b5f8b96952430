source flow/settings_eco.tcl
source flow/scripts/views.tcl
source $::env(FLOW_BUILD)/views.tcl
set source $::env(HANDOFF_SOURCE)
set directory $::env(FLOW_BUILD)/handoff
set corner $::env(HANDOFF_CORNER)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The kit's rules hold one process model, which the flow extracts as its nominal corner. The other corners
# scale it, so rules with more models must stop here rather than lose them.
set f [open $rules r]
set models [regexp -all -line {^DensityModel [0-9]+$} [read $f]]
close $f
if {$models != 1} {
    error "$rules holds $models process models, the hand-off scales one"
}

proc total_capacitance {path} {
    set f [open $path r]
    set total 0.0
    set unit 1.0
    while {[gets $f line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
        } elseif {[string match {\*C_UNIT *} $line]} {
            set unit [lindex $line 1]
        }
    }
    close $f
    return [expr {$total * $unit}]
}

# EXTRACTION
read_db $source/final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

# CORNER SCALING
# adjust_rc takes the factor against the extracted values, not against the last call, so every corner runs
# in a session of its own with a single call.
set factor 1.0
set output $directory/karibib_nominal.spef
if {$corner ne "nominal"} {
    set factor [dict get $extraction_scale [lindex [view_corner $corner] 1]]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set output $directory/karibib_$corner.spef
}
write_spef $output.partial

# The corner's capacitance must be the nominal extraction's times the factor.
if {$corner ne "nominal"} {
    set nominal [total_capacitance $directory/karibib_nominal.spef]
    set scaled [total_capacitance $output.partial]
    set ratio [expr {$scaled / $nominal}]
    puts [format "parasitics of %s: %.3f pF, %.5f times the nominal %.3f pF" $corner $scaled $ratio $nominal]
    if {abs($ratio - $factor) > 1e-4} {
        error "parasitics of $corner are [format %.5f $ratio] times the nominal, not $factor"
    }
}
file rename -force $output.partial $output
