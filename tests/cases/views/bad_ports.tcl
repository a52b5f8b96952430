# Usage: tclsh bad_ports.tcl VIEWS OUT CORNER...
set views [lindex $argv 0]
set out [lindex $argv 1]
set corners [lrange $argv 2 end]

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

# NETLISTS AND OTHER MODELS
foreach file [concat karibib.v karibib_pg.v [lmap corner [lrange $corners 1 end] { string cat karibib_$corner.lib }]] {
    file link -symbolic $out/$file [file normalize $views/$file]
}

# ABSTRACT
# in_valid renamed, lock turned into an input, and the IOVSS pin left out.
set pin ""
set lines {}
foreach line [read_lines $views/karibib.lef] {
    regexp {^\s*PIN (\S+)} $line -> pin
    if {$pin eq "IOVSS"} {
        if {[regexp {^\s*END IOVSS} $line]} { set pin "" }
        continue
    }
    if {$pin eq "in_valid"} { regsub {in_valid} $line in_vld line }
    if {$pin eq "lock"} { regsub {DIRECTION OUTPUT} $line {DIRECTION INPUT} line }
    lappend lines $line
}
write_lines $out/karibib.lef $lines

# FIRST MODEL
# spi_miso left out.
set depth 0
set lines {}
foreach line [read_lines $views/karibib_[lindex $corners 0].lib] {
    if {$depth || [regexp {^\s*pin \("spi_miso"\)} $line]} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    lappend lines $line
}
write_lines $out/karibib_[lindex $corners 0].lib $lines
puts "bad_ports: in_valid renamed, lock an input and IOVSS gone in the abstract, no spi_miso at [lindex $corners 0]"
