source flow/scripts/views.tcl
source $::env(FLOW_BUILD)/views.tcl
set directory $::env(FLOW_BUILD)/handoff
set corner $::env(HANDOFF_CORNER)
set output $directory/karibib_$corner.lib
set loads {1 3 7 9 10 12 15}      ;# pF, the output pads' own table points and the SDC's board load

# One corner a session, since with several loaded a fast view takes the slow corner's delays.
define_corners $corner
set libraries [lindex [view_corner $corner] 2]
foreach library $libraries {
    read_liberty -corner $corner $library
}

# The model is timed on the hand-off netlist and this corner's SPEF. The database names a cloned clock mux
# with an escaped slash that its own SPEF writes plain, so read there the clone's nets would go without
# parasitics.
read_verilog $directory/karibib.v
link_design karibib

# The timer alone only warns where the SDC names an object that the netlist lacks, so that stops here.
sta::redirect_string_begin
read_mode func
set warnings [sta::redirect_string_end]
if {[regexp -line {^Warning.* not found\.$} $warnings line]} {
    error "the SDC names an object that the hand-off netlist lacks: $line"
}

# TIMER
# As the sign-off times the layout: propagated clocks, on-chip variation with the SDC's derates, and
# recovery, removal and clock gating checks.
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $directory/karibib_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "the SPEF leaves drivers partly unannotated: $annotation"
}
puts [string trim $annotation]

proc ns {seconds} { return [expr {$seconds * 1e9}] }
proc port_pin {name} { return [sta::get_port_pin_error port [get_ports $name]] }
proc arrival {pin side edge} { return [get_property $pin arrival_${side}_$edge] }

proc rising_or_falling {edge} { return [dict get {rise rising fall falling} $edge] }

proc append_value {group table value} {
    set values {}
    if {[dict exists $::groups $group $table]} { set values [dict get $::groups $group $table] }
    lappend values $value
    dict set ::groups $group $table $values
}

# Every value is rounded up to the next picosecond from 0.2 ps above the timer's figure. The check of the
# views reads an arrival from two sign-off times printed to 0.1 ps, which can put it 0.2 ps over the timer's.
proc round_up {value} { return [format %.3f [expr {ceil(($value + 0.0002) * 1000.0) / 1000.0}]] }

# PORTS
set clock_ports {}
set constant_ports {}
set data_inputs {}
set data_outputs {}
set clock_outputs {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    set pin [port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant_ports $port
    } elseif {[sta::is_clock $pin]} {
        lappend clock_ports $port
    } else {
        lappend data_inputs $port
    }
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set pin [port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant_ports $port
    } elseif {[sta::is_clock $pin]} {
        lappend clock_outputs $port
    } else {
        lappend data_outputs $port
    }
}

# BOARD DRIVERS
# The SDC's board driver sets the slew at every input pad, as in the sign-off, but its delay is the board's,
# so every arc counts from the arrival at the pad's own pin. An input port drives its pad alone.
proc pad_pin {port} {
    set pin [port_pin $port]
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            lappend loads [[$edges next] to_pin]
        }
        $edges finish
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
        error "input $port drives [llength $loads] pins, the model counts from one pad pin"
    }
    return [lindex $loads 0]
}
# The arrivals are read ahead of any path search, since reading a pin's property drops the path ends that
# a search returned.
foreach port [all_inputs] {
    set name [get_full_name $port]
    set pad($name) [pad_pin $name]
    foreach side {min max} {
        foreach edge {rise fall} {
            set pad_arrival($name,$side,$edge) [arrival $pad($name) $side $edge]
        }
    }
}

# Capacitance seen at an input: the pins and wire of its net, least and most. The model gives the range for
# both edges, to nine digits, which keep the timer's single-precision value, so that the board driver sees
# the same load as here and arcs counted from the pad pin start at the same time.
proc input_capacitance {port} {
    set net [sta::Pin_net $::pad($port)]
    return [lmap side {min max} { expr {[$net capacitance [sta::cmd_scene] $side] * 1e12} }]
}

# CLOCKS
# The clock defined on each input clock port, and the input clock that a forwarded clock comes from.
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        set port [get_full_name $pin]
        if {$port in $clock_ports} { set clock_of($port) $clock }
    }
}
foreach port $clock_outputs {
    set sources {}
    foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat -trace_arcs enabled] {
        if {[get_full_name $pin] in $clock_ports} { lappend sources [get_full_name $pin] }
    }
    if {[llength $sources] != 1} {
        error "output clock $port comes from [llength $sources] input clocks"
    }
    set forwarded($port) [lindex $sources 0]
}

# OUTPUT ARCS
# For every output, each launching clock edge and each load: the late arrival at the port, counted from the
# same edge at the clock's pad pin. A forwarded clock's arc is its early arrival instead, because on the
# board it captures the outputs, where the early arrival is the pessimistic one.
proc launch_paths {clock edge port output_edge} {
    return [find_timing_paths -${edge}_from $::clock_of($clock) -${output_edge}_to [get_ports $port] -path_delay max]
}

proc output_arrival {port clock edge output_edge} {
    if {$port in $::clock_outputs} {
        return [arrival [port_pin $port] min $output_edge]
    }
    return [ns [[lindex [launch_paths $clock $edge $port $output_edge] 0] data_arrival_time]]
}

set launches {}
foreach port $data_outputs {
    foreach clock $clock_ports {
        foreach edge {rise fall} {
            foreach output_edge {rise fall} {
                if {[llength [launch_paths $clock $edge $port $output_edge]]} {
                    dict lappend launches $port [list $clock $edge $output_edge]
                }
            }
        }
    }
    if {![dict exists $launches $port]} {
        error "output $port is launched by no clock edge in mode func"
    }
}
foreach port $clock_outputs {
    dict set launches $port [list [list $forwarded($port) rise rise] [list $forwarded($port) fall fall]]
}

# The timer keeps a generated clock's arrival at its own port after a load changes, until arrivals are
# invalidated, so every load is followed by that. The sweep must give the arrivals of the SDC's own board load
# (constraints/environment.sdc) again.
set board_load 10
set sdc_arrivals {}
dict for {port port_launches} $launches {
    foreach launch $port_launches {
        dict set sdc_arrivals $port $launch [output_arrival $port {*}$launch]
    }
}

# Delay groups: related pin and type, then a table of delays and of slews for each output edge.
set groups {}
foreach load $loads {
    set_load $load [all_outputs]
    sta::arrivals_invalid
    dict for {port port_launches} $launches {
        foreach launch $port_launches {
            lassign $launch clock edge output_edge
            set arrival_ns [output_arrival $port {*}$launch]
            if {$load == $board_load && abs($arrival_ns - [dict get $sdc_arrivals $port $launch]) > 1e-6} {
                error "$port: [dict get $sdc_arrivals $port $launch] ns at the SDC's load, $arrival_ns ns set again"
            }
            if {$port in $clock_outputs} {
                set group [list $port $clock combinational]
                set delay [expr {$arrival_ns - $pad_arrival($clock,min,$edge)}]
            } else {
                set group [list $port $clock [rising_or_falling $edge]_edge]
                set delay [expr {$arrival_ns - $pad_arrival($clock,max,$edge)}]
            }
            append_value $group cell_$output_edge [round_up $delay]
            append_value $group ${output_edge}_transition \
                [round_up [get_property [port_pin $port] slew_max_$output_edge]]
        }
    }
}
set_load $board_load [all_outputs]
sta::arrivals_invalid

# INPUT CHECKS
# Setup, recovery and gating checks take the late data and the early clock, hold and removal checks the
# early data and the late clock, both counted from the pad pins, with the library's margin and without the
# uncertainty, which is the board's. Data from an input port shares no clock path to credit.
set checks {}
foreach port $data_inputs {
    foreach side {max min} {
        set clock_side [expr {$side eq "max" ? "min" : "max"}]
        foreach edge {rise fall} {
            set start $pad_arrival($port,$side,$edge)
            foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_output_delay]} {
                    error "input $port reaches the output [get_full_name [$end pin]], which the model does not describe"
                }
                set clock_edge [$end target_clk_edge]
                # A bound to a pin without a clock, such as a mux input that case analysis turns off.
                if {$clock_edge eq "NULL"} continue
                set clock_port [get_full_name [lindex [[$clock_edge clock] sources] 0]]
                if {$clock_port ni $clock_ports} {
                    error "input $port is checked against a clock from $clock_port, which is no input clock"
                }
                set clock_edge_name [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
                set data [expr {[ns [$end data_arrival_time]] - $start}]
                set latency [expr {[ns [$end target_clk_delay]] + [ns [$clock_edge time]]
                                   - $pad_arrival($clock_port,$clock_side,$clock_edge_name)}]
                set margin [ns [$end margin]]
                if {$side eq "max"} {
                    set kind [expr {[$end check_role] eq "recovery" ? "recovery" : "setup"}]
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set kind [expr {[$end check_role] eq "removal" ? "removal" : "hold"}]
                    set value [expr {$latency + $margin - $data}]
                }
                set group [list $port $clock_port ${kind}_[rising_or_falling $clock_edge_name]]
                if {![dict exists $groups $group ${edge}_constraint]
                    || $value > [dict get $groups $group ${edge}_constraint]} {
                    dict set groups $group ${edge}_constraint $value
                }
            }
        }
    }
}
dict for {group tables} $groups {
    foreach edge {rise fall} {
        if {[dict exists $tables ${edge}_constraint]} {
            dict set groups $group ${edge}_constraint [round_up [dict get $tables ${edge}_constraint]]
        }
    }
}

# HEADER
# Units, thresholds and operating point of the corner's standard cells, and the die's area from the abstract.
set f [open [lindex $libraries 0] r]
set cells [read $f 20000]
close $f
proc attribute {name} {
    if {![regexp -line "^\\s*$name\\s*:\\s*(\[^;\]+);" $::cells -> value]} {
        error "no $name in the standard cells' Liberty"
    }
    return [string trim $value]
}
set f [open $directory/karibib.lef r]
set abstract [read $f]
close $f
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract -> width height]} {
    error "no SIZE in $directory/karibib.lef"
}

# LIBERTY
set text [list "library (karibib_$corner) \{" "  delay_model : table_lookup;"]
foreach name {time_unit voltage_unit current_unit pulling_resistance_unit leakage_power_unit} {
    lappend text "  $name : [attribute $name];"
}
lappend text "  capacitive_load_unit (1,pf);"
foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
              slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
              slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage} {
    lappend text "  $name : [attribute $name];"
}
lappend text "  lu_table_template (board_load) \{" "    variable_1 : total_output_net_capacitance;" \
    "    index_1 (\"[join $loads {, }]\");" "  \}"

set ports [lsort -dictionary [concat $clock_ports $data_inputs $data_outputs $clock_outputs $constant_ports]]
set buses {}
foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} { dict lappend buses $bus $bit }
}
dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend text "  type (\"$bus\") \{" "    base_type : array;" "    data_type : bit;" \
        "    bit_width : [llength $bits];" "    bit_from : [lindex $bits end];" "    bit_to : [lindex $bits 0];" "  \}"
}

proc pin_lines {port} {
    set direction [sta::pin_direction [port_pin $port]]
    set lines [list "pin (\"$port\") \{" "  direction : $direction;"]
    if {$direction eq "output"} {
        lappend lines "  capacitance : 0;"
    } else {
        if {$port in $::clock_ports} { lappend lines "  clock : true;" }
        lassign [input_capacitance $port] low high
        lappend lines "  capacitance : [format %.9g $high];"
        foreach edge {rise fall} {
            lappend lines "  ${edge}_capacitance_range ([format %.9g $low], [format %.9g $high]);"
        }
    }
    dict for {group tables} $::groups {
        lassign $group group_port related type
        if {$group_port ne $port} continue
        lappend lines "  timing () \{" "    related_pin : \"$related\";"
        if {$type eq "combinational"} { lappend lines "    timing_sense : positive_unate;" }
        lappend lines "    timing_type : $type;"
        foreach table {cell_rise rise_transition cell_fall fall_transition rise_constraint fall_constraint} {
            if {![dict exists $tables $table]} continue
            set template [expr {[string match *_constraint $table] ? "scalar" : "board_load"}]
            lappend lines "    $table ($template) \{" "      values (\"[join [dict get $tables $table] {, }]\");" "    \}"
        }
        lappend lines "  \}"
    }
    lappend lines "\}"
    return $lines
}

lappend text "  cell (\"karibib\") \{" "    area : [expr {$width * $height}];" "    is_macro_cell : true;"
set written {}
foreach port $ports {
    if {![regexp {^(.+)\[\d+\]$} $port -> bus]} {
        lappend text {*}[lmap line [pin_lines $port] { string cat "    " $line }]
        continue
    }
    if {$bus in $written} continue
    lappend written $bus
    lappend text "    bus (\"$bus\") \{" "      bus_type : \"$bus\";" \
        "      direction : [sta::pin_direction [port_pin $port]];"
    foreach bit [lsort -integer -decreasing [dict get $buses $bus]] {
        lappend text {*}[lmap line [pin_lines "$bus\[$bit\]"] { string cat "      " $line }]
    }
    lappend text "    \}"
}
lappend text "  \}" "\}"

set f [open $output.partial w]
puts $f [join $text "\n"]
close $f
file rename -force $output.partial $output
puts "liberty $corner: [llength $data_inputs] data inputs, [llength $data_outputs] data outputs,\
 [llength $clock_outputs] forwarded clocks, [llength $clock_ports] input clocks,\
 [llength $constant_ports] ports constant in func, [dict size $groups] timing groups"
