# Writes every signal input pin of a database with its logical driver: buffers are looked through, tie cells
# read as constants, and ports as port:NAME. The ECO compares two such maps.
read_db $::env(MAP_DB)
set block [ord::get_db_block]

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [$master getName]]
}

proc tie_value {master} {
    switch -glob -- [$master getName] {
        sg13g2_tielo* { return CONST0 }
        sg13g2_tiehi* { return CONST1 }
    }
    return ""
}

proc logical_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return UNDRIVEN }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { return port:[$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return UNDRIVEN }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set constant [tie_value $master]
        if {$constant ne ""} { return $constant }
        if {![is_buffer $master]} { return "[$inst getName] [[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    error "buffer chain longer than 64 ahead of [$net getName]"
}

set out [open $::env(MAP_OUT) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && [$master getType] ne "BLOCK"} continue
    if {[is_buffer $master] || [tie_value $master] ne ""} continue
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
    puts $out "INST [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            puts $out "OUT [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
            continue
        }
        if {![$iterm isInputSignal]} continue
        puts $out "PIN [$inst getName] [[$iterm getMTerm] getName] [logical_driver $net]"
        incr count
    }
}
close $out
puts "netlist_map: $count input pins of [llength [$block getInsts]] instances in $::env(MAP_OUT)"
