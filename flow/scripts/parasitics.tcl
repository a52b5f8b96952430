# Extracts the routed wires once and writes NAME.spef at nominal RC, then NAME_CORNER.spef for every corner
# of the corner table, scaled by its role's factor in extraction_scale. adjust_rc scales what is stored, so
# each step applies the ratio to the one before. The extractor rewrites the router's patches, so a database
# must not be saved after this.
proc write_corner_parasitics {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set files [list $::build/$name.spef]
    write_spef $::build/$name.spef.partial
    set scale 1.0
    foreach row $::view_corners {
        lassign $row corner role
        set factor [dict get $::extraction_scale $role]
        set ratio [expr {$factor / $scale}]
        adjust_rc -res_factor 1.0 -cc_factor $ratio -gndc_factor $ratio
        set scale $factor
        lappend files $::build/${name}_$corner.spef
        write_spef $::build/${name}_$corner.spef.partial
        puts "parasitics of $corner: nominal capacitance times $factor"
    }
    foreach file $files {
        file rename -force $file.partial $file
    }
}

# Reads each corner of the mode from its own SPEF.
proc read_corner_parasitics {name mode} {
    foreach corner [mode_corners $mode] {
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}
