set failures 0

proc verdict {item passed detail} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc read_text {path} {
    set f [open $path r]
    set text [read $f]
    close $f
    return $text
}

# Ports of module karibib in a netlist from OpenROAD, which declares each port on a line of its own, buses
# as ranges. Returns a dict of bit name to direction.
proc netlist_ports {path} {
    set f [open $path r]
    set ports {}
    set inside 0
    while {[gets $f line] >= 0} {
        if {[regexp {^\s*module\s+karibib\s*\(} $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction - from to name]} {
            if {$from eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
        if {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} break
    }
    close $f
    return $ports
}

# Pins of macro karibib in the abstract: a dict of name to direction, and the names of supply pins.
proc abstract_pins {path} {
    set f [open $path r]
    set pins {}
    set supplies {}
    set name ""
    while {[gets $f line] >= 0} {
        set fields [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $fields 0] {
            PIN { lassign [list [lindex $fields 1] none SIGNAL] name direction use }
            DIRECTION { set direction [string tolower [lindex $fields 1]] }
            USE { set use [lindex $fields 1] }
            END {
                if {$name eq "" || [lindex $fields 1] ne $name} continue
                if {$use in {POWER GROUND}} {
                    lappend supplies $name
                } else {
                    dict set pins $name $direction
                }
                set name ""
            }
        }
    }
    close $f
    return [list $pins $supplies]
}

# Pins of cell karibib in a model, bus bits included: a dict of name to direction.
proc model_pins {path} {
    set text [read_text $path]
    set pins {}
    foreach {- name direction} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
        dict set pins $name $direction
    }
    return $pins
}

# Differences between two port lists: missing, extra, and other directions.
proc compare {expected found} {
    set differences {}
    foreach name [lsort -dictionary [dict keys $expected]] {
        if {![dict exists $found $name]} {
            lappend differences "$name missing"
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            lappend differences "$name [dict get $found $name] for [dict get $expected $name]"
        }
    }
    foreach name [lsort -dictionary [dict keys $found]] {
        if {![dict exists $expected $name]} { lappend differences "$name extra" }
    }
    return $differences
}

proc supply_pins {names} {
    set pins {}
    foreach name $names { dict set pins $name supply }
    return $pins
}

proc report {item expected found what} {
    set differences [compare $expected $found]
    if {[llength $differences]} {
        verdict $item 0 [join $differences ", "]
    } else {
        verdict $item 1 "[dict size $found] $what as in the netlist"
    }
}

# VIEWS
if {$argc < 2} {
    puts stderr "usage: tclsh scripts/check_view_ports.tcl VIEWS CORNER..."
    exit 2
}
set views [lindex $argv 0]
set corners [lrange $argv 1 end]
set files [list $views/karibib.v $views/karibib_pg.v $views/karibib.lef]
foreach corner $corners { lappend files $views/karibib_$corner.lib }
foreach file $files {
    if {![file readable $file]} {
        verdict read 0 "no $file"
        exit 1
    }
}

set ports [netlist_ports $views/karibib.v]
if {![dict size $ports]} {
    verdict netlist 0 "no ports of module karibib in $views/karibib.v"
    exit 1
}
verdict netlist 1 "[dict size $ports] ports in karibib.v"

# The physical netlist adds the supplies, which the abstract carries as supply pins.
set physical [netlist_ports $views/karibib_pg.v]
set supplies {}
dict for {name direction} $physical {
    if {![dict exists $ports $name]} { lappend supplies $name }
}
report physical_netlist $ports [dict filter $physical script {name direction} { expr {$name ni $supplies} }] ports

lassign [abstract_pins $views/karibib.lef] pins abstract_supplies
report abstract_signals $ports $pins pins
if {![llength $supplies]} {
    verdict abstract_supplies 0 "no supply ports in karibib_pg.v"
} else {
    report abstract_supplies [supply_pins $supplies] [supply_pins $abstract_supplies] "supply pins"
}

foreach corner $corners {
    report liberty_$corner $ports [model_pins $views/karibib_$corner.lib] pins
}

if {$failures} {
    puts "check_view_ports: $failures items fail on $views"
    exit 1
}
puts "check_view_ports: every item passes on $views"
