# Run in sta. Environment: NETLIST, SPEF (typical corner), SAIF (full-load activity), SCOPE, OUTPUT (table).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set period 8.333

# LIBRARIES AND DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design karibib
source constraints/func.sdc
set_propagated_clock [all_clocks]

# Arrivals are taken without the sign-off's OCV derates.
foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
}
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL no annotation count in: $annotation"
    exit 1
}
if {$annotated < 100 * $unannotated} {
    puts "FAIL only $annotated pins annotated, $unannotated not"
    exit 1
}
set scene [sta::cmd_scene]

# OUTPUT LOADS
# Each core net's pin and wire capacitance is charged to the cell that drives it.
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
set load [dict create]
foreach net [get_nets *] {
    if {[dict exists $ports [get_full_name $net]]} continue
    set farads [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
    foreach driver [sta::net_driver_pins $net] {
        if {[sta::Pin_is_top_level_port $driver]} continue
        dict set load [get_full_name [sta::Pin_instance $driver]] $farads
        break
    }
}

# Arrival of a pin in ns at the typical corner, or an empty string where no clock reaches it.
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e3} { return "" }
    return $value
}

# CELLS
# Clock cells are the clock gates and the cells that drive the clock network. A cell with a register clock pin
# is a flop, and its times are those of that pin. Logic takes the window of its outputs' arrivals.
set channel [open $::env(OUTPUT) w]
puts $channel "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tload_f\toutputs\tclock_pin\tearly_ns\tlate_ns\tfall_ns"
set counts [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set outputs {}
    set clock_out 0
    set clock_pin ""
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output" || $direction eq "bidirect"} {
            lappend outputs [get_property $pin lib_pin_name]
            if {[sta::is_clock $pin]} { set clock_out 1 }
        } elseif {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    if {[string match sg13g2_IOPad* $cell] || [sta::instance_property $inst liberty_cell] eq ""} {
        set class pad
    } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        set class macro
    } elseif {[get_property $inst is_clock_gate] || $clock_out} {
        set class clock
    } elseif {$clock_pin ne ""} {
        set class flop
    } else {
        set class logic
    }
    dict incr counts $class

    set early ""
    set late ""
    set fall ""
    if {$class in {flop macro} && $clock_pin ne ""} {
        set early [arrival $clock_pin arrival_max_rise]
        set late $early
        set fall [arrival $clock_pin arrival_max_fall]
    } else {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ni {output bidirect}} continue
            foreach property {arrival_min_rise arrival_min_fall} {
                set value [arrival $pin $property]
                if {$value ne "" && ($early eq "" || $value < $early)} { set early $value }
            }
            foreach property {arrival_max_rise arrival_max_fall} {
                set value [arrival $pin $property]
                if {$value ne "" && ($late eq "" || $value > $late)} { set late $value }
            }
            if {$class eq "clock"} { set fall [arrival $pin arrival_max_fall] }
        }
    }

    lassign [sta::instance_power $inst $scene] internal switching leakage
    set farads [expr {[dict exists $load $name] ? [dict get $load $name] : 0.0}]
    set clock_name [expr {$clock_pin eq "" ? "" : [get_property $clock_pin lib_pin_name]}]
    puts $channel [join [list $name $cell $class $internal $switching $leakage $farads [join $outputs ,] \
        $clock_name $early $late $fall] \t]
}
close $channel
puts "transient_cells: $annotated of [expr {$annotated + $unannotated}] pins annotated"
dict for {class count} $counts { puts "transient_cells: $count $class" }
