source flow/settings.tcl
source flow/scripts/views.tcl

set build $::env(FLOW_BUILD)
source $build/views.tcl
set_thread_count $thread_count

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# Reads a database with the liberty of the mode's corners, its constraints and the platform's RC. With strict
# set, a stage stops once every corner has been tried if any of them failed to load.
proc load_stage {odb mode {strict 1}} {
    read_db $odb
    set loaded [load_corners $mode]
    if {$strict && [llength $loaded] != [llength [mode_corners $mode]]} {
        error "corners of mode $mode that failed to load: [dict keys $::corner_outcome]"
    }
    if {![llength $loaded]} {
        error "no corner of mode $mode could be loaded"
    }
    read_mode $mode
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    return $loaded
}

proc save_stage {odb} {
    write_db $odb.partial
    file rename -force $odb.partial $odb
    puts "saved $odb"
}

proc block {} {
    return [ord::get_db_block]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend found $inst }
    }
    return $found
}

proc std_cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macros] {
        set master [$inst getMaster]
        set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
    return $area
}

proc find_site {name} {
    foreach library [[ord::get_db] getLibs] {
        set found [$library findSite $name]
        if {$found ne "NULL"} { return $found }
    }
    error "no site $name"
}

# Fails on an unconstrained endpoint, an unclocked register, a combinational loop or a generated clock that
# its master doesn't reach. Scan inputs that no chain reaches yet are counted apart until stitching.
proc check_constraints {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set unstitched 0
    set faults 0
    foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
        set kept {}
        foreach name [lrange $error 1 end] {
            if {$name in $sources} continue
            set pin [sta::find_pin $name]
            if {[file tail $name] in {SCD SCE} && $pin ne "NULL" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                incr unstitched
                continue
            }
            lappend kept $name
        }
        if {[llength $kept]} {
            incr faults [llength $kept]
            puts "[lindex $error 0] [llength $kept]: [lrange $kept 0 9]"
        }
    }
    puts "constraints: $unstitched unconnected scan inputs left for stitching"
    if {$faults} { error "$faults constraint faults" }
}
