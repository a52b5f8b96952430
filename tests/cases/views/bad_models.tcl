# Usage: tclsh bad_models.tcl VIEWS OUT SLOW TYPICAL FAST
lassign $argv views out slow typical fast

proc read_lines {path} {
    set f [open $path r]
    set lines [split [string trimright [read $f] "\n"] "\n"]
    close $f
    return $lines
}

proc write_lines {path lines} {
    set f [open $path w]
    puts $f [join $lines "\n"]
    close $f
}

# SLOW
# Every delay of the symbol outputs 6.5% short, as the release 1.0 models were against its sign-off.
set pin ""
set table ""
set lines {}
foreach line [read_lines $views/karibib_$slow.lib] {
    regexp {^\s*pin \("([^"]+)"\)} $line -> pin
    regexp {^\s*(\w+) \(board_load\)} $line -> table
    if {[string match out_* $pin] && $pin ne "out_clk" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values \(")([^"]+)("\);)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] { format %.3f [expr {[string trim $value] * 0.935}] }]
        set line "$head[join $values {, }]$tail"
    }
    lappend lines $line
}
write_lines $out/karibib_$slow.lib $lines

# TYPICAL
# in_valid without its timing groups.
set pin ""
set depth 0
set lines {}
foreach line [read_lines $views/karibib_$typical.lib] {
    regexp {^\s*pin \("([^"]+)"\)} $line -> pin
    if {$pin eq "in_valid" && ($depth || [regexp {^\s*timing \(\) \{} $line])} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    lappend lines $line
}
write_lines $out/karibib_$typical.lib $lines

# FAST
# No model at all.
puts "bad_models: outputs 6.5% fast at $slow, in_valid without checks at $typical, no model at $fast"
