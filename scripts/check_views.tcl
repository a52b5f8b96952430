source flow/scripts/views.tcl
source $::env(FLOW_BUILD)/views.tcl
set corner $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_DIR)/karibib_$corner.lib
set reports $::env(VIEWS_SIGNOFF)/timing/func/$corner
set table $::env(VIEWS_TABLE)
set source $::env(VIEWS_SOURCE)
set failures 0

proc verdict {port check passed detail} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-16s %-16s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $::corner $port $check $detail]
}

# A corner whose model or sign-off reports are missing can't be compared at all.
foreach file [list $liberty $::env(VIEWS_SIGNOFF)/report.json $reports/sta.tsv $reports/setup.rpt] {
    if {![file readable $file]} {
        verdict - corner 0 "no $file"
        exit 1
    }
}

# SAME LAYOUT
# The sign-off must have judged the database that the views come from, under the SDC that is read here.
set f [open signoff/karibib.toml r]
set config [read $f]
close $f
set f [open $::env(VIEWS_SIGNOFF)/report.json r]
set report [read $f]
close $f
if {![regexp -line {^odb\s*=\s*"([^"]+)"} $config -> odb_key]} {
    verdict - corner 0 "no odb in signoff/karibib.toml"
    exit 1
}
foreach {key file} [list $odb_key $source/final.odb constraints/func.sdc constraints/func.sdc] {
    set hash [lindex [exec sha256sum $file] 0]
    if {![regexp "\"[string map {. \\.} $key]\": \"(\[0-9a-f\]+)\"" $report -> judged] || $judged ne $hash} {
        verdict - corner 0 "the sign-off in $::env(VIEWS_SIGNOFF) did not judge $file"
        exit 1
    }
}

# SIGN-OFF
# The sign-off lists each endpoint's worst path with its startpoint. An output's figure is its slack as an
# endpoint, an input's the worst slack of the paths that it starts. The port lines say which ports are
# clocks and which case analysis holds constant.
set signoff {}
set ports {}
set f [open $reports/sta.tsv r]
while {[gets $f line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        slack {
            lassign $fields - side role is_port slack endpoint startpoint
            if {$is_port} { set port $endpoint } else { set port $startpoint }
            # Printed to 1 fs, rounded to the nearest. A slack is read 0.5 fs low, where a model slack over
            # the sign-off's can't pass.
            set slack [expr {$slack - 0.0000005}]
            if {![dict exists $signoff $port $side] || $slack < [dict get $signoff $port $side]} {
                dict set signoff $port $side $slack
            }
        }
        port {
            lassign $fields - port direction tied constant clock
            dict set ports $port [dict create direction $direction constant $constant clock $clock]
        }
    }
}
close $f
if {![dict size $ports]} {
    verdict - corner 0 "no port lines in $reports/sta.tsv"
    exit 1
}

# The capture path of an output budget on a forwarded clock shows that clock's arrival at its port: the time
# of its own (out) line less that of its edge.
proc forwarded_arrival {clock} {
    set f [open $::reports/setup.rpt r]
    set text [read $f]
    close $f
    foreach block [lrange [split [string map [list "\nStartpoint: " \x01] \n$text] \x01] 1 end] {
        if {![string match "*(output port clocked by $clock)*" $block]} continue
        set capture [string range $block [string first "data arrival time" $block] end]
        if {[regexp "(\\S+)\\s+clock $clock \\(rise edge\\)" $capture -> edge]
            && [regexp "(\\S+) \\^ $clock \\(out\\)" $capture -> time]} {
            # Both times are printed to 0.1 ps, rounded to the nearest, so their difference lies within
            # 0.1 ps of the arrival either way. It is read at the top, where a model under the sign-off's
            # own arrival can't pass.
            return [expr {$time - $edge + 0.0001}]
        }
    }
    return ""
}

# MODEL
# The model is the only cell of a board with the chip's ports, timed under the committed SDC of mode func
# as the sign-off times the layout, with the corner's standard cells for the SDC's board driver. The model
# carries the chip's derates, so its own arcs take none.
read_liberty [lindex [view_corner $corner] 2 0]
read_liberty $liberty
set cell [lindex [get_lib_cells */karibib] 0]
if {$cell eq ""} {
    verdict - corner 0 "no cell karibib in $liberty"
    exit 1
}
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port bus_name]
    set direction [sta::liberty_port_direction $port]
    set range ""
    if {[$port is_bus]} {
        regexp {\[(\d+):(\d+)\]$} $name -> from to
        set name [string range $name 0 [expr {[string first "\[" $name] - 1}]]
        set range "\[$from:$to\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
$iterator finish
set board [file rootname $table].board.v
set f [open $board w]
puts $f "module board ([join $names {, }]);"
puts $f [join $declarations \n]
puts $f "  karibib chip ([join $connections {, }]);"
puts $f "endmodule"
close $f
read_verilog $board
link_design board

read_mode func
set_timing_derate -early -cell_delay 1.0 [get_cells chip]
set_timing_derate -late -cell_delay 1.0 [get_cells chip]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max

proc ns {seconds} { return [expr {$seconds * 1e9}] }

# The timer drops the path ends of a search once a pin's property is read, so arrivals are read first: the
# forwarded clocks' at their ports, and each clock's at its pin of the model, where the model's output arcs
# start.
set clock_arrivals {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $ports $name] && [dict get $ports $name clock]} {
        dict set clock_arrivals $name [get_property [sta::get_port_pin_error port $port] arrival_min_rise]
    }
}
set launch_arrivals {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} continue
    set pin [get_pins chip/[get_full_name [lindex [$clock sources] 0]]]
    foreach edge {rise fall} {
        dict set launch_arrivals $clock $edge [get_property $pin arrival_max_$edge]
    }
}

# Worst check of a port on one side, with the model's figure: for an input the constraint, for an output the
# arc from the launching clock edge at the model's pin.
proc model_check {port side} {
    set worst {}
    if {[sta::pin_direction [sta::get_port_pin_error port [get_ports $port]]] eq "input"} {
        foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 \
                         -endpoint_path_count 1] {
            set slack [ns [$end slack]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [ns [$end margin]] [$end check_role]]
            }
        }
        return $worst
    }
    dict for {clock edges} $::launch_arrivals {
        dict for {edge launch} $edges {
            foreach end [find_timing_paths -${edge}_from $clock -to [get_ports $port] -path_delay $side] {
                set slack [ns [$end slack]]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [expr {[ns [$end data_arrival_time]] - $launch}] [$end check_role]]
                }
            }
        }
    }
    return $worst
}

# COMPARISON
# The sign-off's figure is the one that, under the same constraints, gives the slack that the sign-off
# reports, so the margin is the sign-off's slack less the model's. The models carry late delays only, so an
# output is compared on its late side and its hold at the board is not taken from them.
set rows {}
foreach port [lsort -dictionary [dict keys $ports]] {
    set direction [dict get $ports $port direction]
    if {[dict get $ports $port constant]} {
        set arcs [expr {[llength [model_check $port max]] + [llength [model_check $port min]]}]
        verdict $port constant [expr {$arcs == 0}] "constant in func, [expr {$arcs ? "the model has checks" : "no arc"}]"
        continue
    }
    if {[dict get $ports $port clock] && $direction eq "input"} {
        verdict $port clock 1 "input clock, the related pin of the arcs"
        continue
    }
    if {[dict get $ports $port clock]} {
        set expected [forwarded_arrival $port]
        if {$expected eq "" || ![dict exists $clock_arrivals $port]} {
            verdict $port arrival 0 "no early arrival in [expr {$expected eq "" ? "setup.rpt" : "the model"}]"
            continue
        }
        set model [dict get $clock_arrivals $port]
        set margin [expr {$model - $expected}]
        verdict $port arrival [expr {$margin >= 0}] [format "model %.4f ns, sign-off %.4f ns" $model $expected]
        lappend rows [list $port "early arrival" $model $expected $margin]
        continue
    }
    if {$direction eq "output" && [dict exists $signoff $port min] && [llength [set found [model_check $port min]]]} {
        puts [format "NOTE %-16s %-16s %-16s model %.4f ns, sign-off %.4f ns, not compared" $corner $port \
            "[lindex $found 2] slack" [lindex $found 0] [dict get $signoff $port min]]
    }
    set sides [expr {$direction eq "input" ? {max min} : {max}}]
    foreach side $sides {
        set found [model_check $port $side]
        set listed [dict exists $signoff $port $side]
        if {![llength $found] || !$listed} {
            if {![llength $found] && !$listed && $side eq "min"} continue
            verdict $port $side 0 [expr {$listed ? "no check in the model" : "no figure in the sign-off"}]
            continue
        }
        lassign $found model_slack figure role
        set margin [expr {[dict get $signoff $port $side] - $model_slack}]
        set expected [expr {$figure - $margin}]
        verdict $port $role [expr {$margin >= 0}] [format "model %.4f ns, sign-off %.4f ns" $figure $expected]
        lappend rows [list $port $role $figure $expected $margin]
    }
}

# TABLE
set f [open $table.partial w]
foreach row $rows {
    lassign $row port check model expected margin
    puts $f [join [list $port $corner $check [format %.3f $model] [format %.3f $expected] [format %.3f $margin]] ,]
}
close $f
file rename -force $table.partial $table

if {![llength $rows]} {
    verdict - corner 0 "no arc of $liberty was compared"
    exit 1
}
set worst [lindex [lsort -real -index 4 $rows] 0]
puts [format "check_views %s: %d arcs compared, worst margin %.5f ns (%s %s), %d failed" $corner [llength $rows] \
    [lindex $worst 4] [lindex $worst 0] [lindex $worst 1] $failures]
exit [expr {$failures > 0}]
