source flow/scripts/common.tcl
read_db $build/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ROWS
set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PADS
# Every pad in the netlist must be listed, and every listed pad must exist.
set listed {}
dict for {row names} $pad_rows { lappend listed {*}$names }
foreach inst [[block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
        error "pad [$inst getName] is in no row of the pad ring"
    }
}

# The pads of a side share its row at an equal pitch, so that every pad has an I/O filler on both sides. Some
# supply pads of the kit break its rules where they abut another pad.
set die_side [dbu [[[block] getDieArea] dx]]
set row_start [expr {$io_offset + $io_length}]
dict for {row names} $pad_rows {
    set pitch [expr {($die_side - 2 * $row_start) / [llength $names]}]
    set pad_width [dbu [[[[block] findInst [lindex $names 0]] getMaster] getWidth]]
    if {$pitch - $pad_width < $pad_min_gap} {
        error [format "%s: a pitch of %.1f um leaves less than %.1f um between pads" $row $pitch $pad_min_gap]
    }
    set index 0
    foreach name $names {
        if {[[block] findInst $name] eq "NULL"} { error "no pad $name in the netlist" }
        set location [expr {round($row_start + $pitch * $index + ($pitch - $pad_width) / 2.0)}]
        place_pad -row $row -location $location $name
        incr index
    }
}

place_corners $pad_corner
foreach row [dict keys $pad_rows] {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $bond_pad $listed -offset [list 5.0 [expr {-$bond_pad_size}]]

# PORT PINS
# place_bondpad puts every port on its bond pad in TopMetal2. Signals stop at Metal5, so each signal port moves
# to the Metal5 shape of its pad cell's pad pin, which the bond pad covers.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} { error "port [$bterm getName] reaches no pad" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [$pad_pin getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq [$port_layer getName]} {
            odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    if {![llength [$bpin getBoxes]]} { error "port [$bterm getName] got no Metal5 shape" }
    $bpin setPlacementStatus FIRM
}

remove_io_rows
save_stage $build/2_2_pads.odb
