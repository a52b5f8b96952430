# Checks the idle workload's SAIF: no SRAM macro is enabled except an input macro that is being
# written (A_MEN high only with A_WEN), and no BIST port is enabled.
# Usage: tclsh idle_enables.tcl SAIF
set in [open [lindex $argv 0] r]
set stack {}
set macros [dict create]
while {[gets $in line] >= 0} {
    regexp -indices {^ *} $line indent
    set depth [lindex $indent 1]
    if {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
        while {[llength $stack] && [lindex $stack end 0] >= $depth} {
            set stack [lrange $stack 0 end-1]
        }
        lappend stack [list $depth $name]
        continue
    }
    if {[regexp {^\s*\((A_MEN|A_WEN|A_BIST_MEN) \(T0 (\d+)\) \(T1 (\d+)\)} $line -> pin t0 t1]} {
        set path [join [lmap level $stack {lindex $level 1}] /]
        if {[string match *u_sram $path]} {
            dict set macros $path $pin $t1
        }
    }
}
close $in

set failed 0
if {[dict size $macros] != 8} {
    puts "FAIL found [dict size $macros] macros, expected 8"
    set failed 1
}
dict for {path pins} $macros {
    foreach pin {A_MEN A_WEN A_BIST_MEN} {
        if {![dict exists $pins $pin]} {
            puts "FAIL $path: no activity for $pin"
            set failed 1
        }
    }
    if {$failed} {
        continue
    }
    set enabled [dict get $pins A_MEN]
    set written [dict get $pins A_WEN]
    set input [string match */u_inbuf/* $path]
    if {[dict get $pins A_BIST_MEN] != 0} {
        set verdict "FAIL BIST port enabled"
    } elseif {$enabled == 0} {
        set verdict PASS
    } elseif {$input && $enabled == $written} {
        set verdict "PASS written only"
    } else {
        set verdict "FAIL enabled"
    }
    if {[string match FAIL* $verdict]} {
        set failed 1
    }
    puts [format "%-60s A_MEN high %12s ps, A_WEN high %12s ps: %s" $path $enabled $written $verdict]
}
exit $failed
