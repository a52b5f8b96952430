set failures 0

proc verdict {item passed detail} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc bus {name width} {
    set bits {}
    for {set index 0} {$index < $width} {incr index} { lappend bits "$name\[$index\]" }
    return $bits
}

# SPECIFICATION
set expected_sides [dict create \
    west [concat [bus in_sample 10] in_valid in_clk] \
    east [concat [bus out_symbol 8] out_seg_sync out_field_sync out_valid out_clk] \
    north {clk rst_n lock spi_sclk spi_cs_n spi_mosi spi_miso} \
    south [concat scan_en test_mode [bus scan_in 4] [bus scan_out 4]]]
set outputs [concat [bus out_symbol 8] out_seg_sync out_field_sync out_valid out_clk lock spi_miso [bus scan_out 4]]
set pads_per_side 16
set core_supply_pads 5
set supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set columns {side order signal instance cell direction bond_pad_x_um bond_pad_y_um}

# TABLE
if {$argc != 1} {
    puts stderr "usage: tclsh scripts/check_pinout.tcl TABLE"
    exit 2
}
set table [lindex $argv 0]
if {[catch {
    set f [open $table r]
    set lines [split [string trimright [read $f] "\n"] "\n"]
    close $f
} message]} {
    puts "FAIL read         $message"
    exit 1
}

# A row that does not parse fails the format and is left out of every other item.
set rows {}
set malformed {}
set header [split [lindex $lines 0] ,]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
        lappend malformed "line $number: [llength $fields] fields"
        continue
    }
    set row [dict create]
    foreach key $columns value $fields { dict set row $key $value }
    if {[dict get $row side] ni [dict keys $expected_sides]
        || ![string is integer -strict [dict get $row order]]
        || ![string is double -strict [dict get $row bond_pad_x_um]]
        || ![string is double -strict [dict get $row bond_pad_y_um]]} {
        lappend malformed "line $number: $line"
        continue
    }
    lappend rows $row
}
if {$header ne $columns} {
    verdict format 0 "header $header"
} else {
    verdict format [expr {![llength $malformed]}] "[llength $rows] rows read [join [lrange $malformed 0 3] {; }]"
}

# SIGNALS
set misplaced {}
set places [dict create]
foreach row $rows {
    if {[dict get $row direction] in {power ground}} continue
    dict lappend places [dict get $row signal] [dict get $row side]
}
dict for {side signals} $expected_sides {
    foreach signal $signals {
        set found [expr {[dict exists $places $signal] ? [dict get $places $signal] : {}}]
        if {$found ne $side} { lappend misplaced "$signal on {$found}, not $side" }
    }
}
set known [concat {*}[dict values $expected_sides]]
dict for {signal found} $places {
    if {$signal ni $known} { lappend misplaced "$signal is no pad of the specification" }
}
verdict signals [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] {; }] : "[llength $known] signal pads on their sides"}]

# DIRECTIONS AND CELLS
set wrong {}
foreach row $rows {
    set signal [dict get $row signal]
    set direction [dict get $row direction]
    set cell [dict get $row cell]
    if {[dict exists $supply_cells $signal]} {
        set want_direction [expr {[string match *VSS $signal] ? "ground" : "power"}]
        set want_cell [dict get $supply_cells $signal]
        set cell_ok [expr {$cell eq $want_cell}]
    } else {
        set want_direction [expr {$signal in $outputs ? "output" : "input"}]
        set want_cell [expr {$want_direction eq "output" ? "sg13g2_IOPadOut*" : "sg13g2_IOPadIn"}]
        set cell_ok [string match $want_cell $cell]
    }
    if {$direction ne $want_direction} { lappend wrong "$signal is $direction, not $want_direction" }
    if {!$cell_ok} { lappend wrong "$signal sits in $cell, not $want_cell" }
}
verdict directions [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] {; }] : "every pad's direction and cell agree with its signal"}]

# PADS PER SIDE
set counts {}
set uneven 0
foreach side [dict keys $expected_sides] {
    set count 0
    foreach row $rows {
        if {[dict get $row side] eq $side} { incr count }
    }
    lappend counts "$side $count"
    if {$count != $pads_per_side} { set uneven 1 }
}
verdict pad_count [expr {!$uneven}] "[join $counts {, }] (specification: $pads_per_side a side)"

# ORDER
# Orders run 1, 2, ... along each side, and the bond pads of a side stand on one line and advance with them:
# up the west and east sides, rightwards along the north and south sides.
set disorder {}
foreach side [dict keys $expected_sides] {
    set side_rows [lsort -integer -command {apply {{a b} { expr {[dict get $a order] - [dict get $b order]} }}} \
        [lmap row $rows { if {[dict get $row side] ne $side} continue; set row }]]
    set along_key [expr {$side in {west east} ? "bond_pad_y_um" : "bond_pad_x_um"}]
    set across_key [expr {$side in {west east} ? "bond_pad_x_um" : "bond_pad_y_um"}]
    set position 0
    set previous ""
    foreach row $side_rows {
        incr position
        if {[dict get $row order] != $position} {
            lappend disorder "$side: [dict get $row signal] has order [dict get $row order] at position $position"
            break
        }
        if {$previous ne ""} {
            if {[dict get $row $along_key] <= [dict get $previous $along_key]} {
                lappend disorder "$side: [dict get $row signal] is not beyond [dict get $previous signal]"
            }
            if {abs([dict get $row $across_key] - [dict get $previous $across_key]) > 0.001} {
                lappend disorder "$side: [dict get $row signal] is off the line of its side"
            }
        }
        set previous $row
    }
}
verdict order [expr {![llength $disorder]}] \
    [expr {[llength $disorder] ? [join [lrange $disorder 0 3] {; }] : "bond pads in order along every side"}]

# CORE SUPPLY
set supply_faults {}
foreach net {VDD VSS} {
    set sides [lmap row $rows { if {[dict get $row signal] ne $net} continue; dict get $row side }]
    if {[llength $sides] != $core_supply_pads} {
        lappend supply_faults "[llength $sides] $net pads, not $core_supply_pads"
    }
    foreach side [dict keys $expected_sides] {
        if {$side ni $sides} { lappend supply_faults "no $net pad on the $side side" }
    }
}
verdict core_supply [expr {![llength $supply_faults]}] \
    [expr {[llength $supply_faults] ? [join $supply_faults {; }] : "$core_supply_pads VDD and $core_supply_pads VSS, each on every side"}]

if {$failures} {
    puts "check_pinout: $failures of 6 items fail on $table"
    exit 1
}
puts "check_pinout: every item passes on $table"
