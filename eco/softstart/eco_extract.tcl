source flow/scripts/common.tcl
source flow/settings_eco.tcl
read_db $build/$::env(EXTRACT_STAGE).odb

# One corner a session, scaled once from the nominal rules. The frozen flow's write_corner_parasitics scales
# step by step, and its files read 1.27 times the nominal capacitance at slow and 0.89 times at typical.
set corner $::env(EXTRACT_CORNER)
set role ""
foreach row $view_corners {
    if {[lindex $row 0] eq $corner} { set role [lindex $row 1] }
}
if {$role eq ""} { error "no corner $corner in the corner table" }
set factor [dict get $extraction_scale $role]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {$factor != 1.0} { adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor }
set spef $build/$::env(EXTRACT_STAGE)_$corner.spef
write_spef $spef.partial
file rename -force $spef.partial $spef
puts "eco extraction: $corner, nominal capacitance times $factor, in $spef"
