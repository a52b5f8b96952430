source flow/settings.tcl
set source $::env(HANDOFF_SOURCE)
set output $::env(FLOW_BUILD)/handoff/karibib_pinout.csv
if {[info exists ::env(PINOUT_OUT)]} { set output $::env(PINOUT_OUT) }
read_db $source/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# PADS AND BOND PADS
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        lappend pads $inst
    } elseif {$master eq $bond_pad} {
        lappend bond_pads $inst
    }
}

# SIDES
# A pad belongs to the die edge nearest its centre. Along west and east the order runs from south to north,
# along north and south from west to east, as the pad rows of the flow settings do.
set rows {}
foreach pad $pads {
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side ""
    set nearest ""
    foreach {name gap} $gaps {
        if {$nearest eq "" || $gap < $nearest} {
            set side $name
            set nearest $gap
        }
    }

    # The bond pad of a pad lies outside it, between the pad and the die edge, within its span along the side.
    set found {}
    foreach bond $bond_pads {
        set bond_box [$bond getBBox]
        set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
        set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
        switch $side {
            west { set outside [expr {$bond_x < [$box xMin] && $bond_y > [$box yMin] && $bond_y < [$box yMax]}] }
            east { set outside [expr {$bond_x > [$box xMax] && $bond_y > [$box yMin] && $bond_y < [$box yMax]}] }
            south { set outside [expr {$bond_y < [$box yMin] && $bond_x > [$box xMin] && $bond_x < [$box xMax]}] }
            north { set outside [expr {$bond_y > [$box yMax] && $bond_x > [$box xMin] && $bond_x < [$box xMax]}] }
        }
        if {$outside} { lappend found [list $bond $bond_x $bond_y] }
    }
    if {[llength $found] != 1} {
        error "pad [$pad getName] has [llength $found] bond pads outside it"
    }
    lassign [lindex $found 0] bond bond_x bond_y

    # SIGNAL AND DIRECTION
    # The bond pad carries the port, or the supply net of a supply pad.
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} { error "bond pad [$bond getName] of [$pad getName] is on no net" }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "net [$net getName] at pad [$pad getName] has [llength $ports] ports" }
    set port [lindex $ports 0]
    switch [$net getSigType] {
        POWER { set direction power }
        GROUND { set direction ground }
        default { set direction [string tolower [$port getIoType]] }
    }
    set pad_pin [$pad findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
        error "pad [$pad getName] and its bond pad [$bond getName] are on different nets"
    }

    set along [expr {$side in {west east} ? $y : $x}]
    lappend rows [list $side $along [$port getName] [$pad getName] [[$pad getMaster] getName] $direction \
        [microns $bond_x] [microns $bond_y]]
}

# TABLE
set f [open $output.partial w]
puts $f "side,order,signal,instance,cell,direction,bond_pad_x_um,bond_pad_y_um"
foreach side {west east north south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side along signal instance cell direction bond_x bond_y
        puts $f [join [list $side [incr order] $signal $instance $cell $direction $bond_x $bond_y] ,]
    }
}
close $f
file rename -force $output.partial $output
puts "pinout: [llength $rows] pads in $output"
