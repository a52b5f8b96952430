# Usage: tclsh merge_netlist.tcl RELEASE.v SOFTSTART.v OUT.v MODULE...
# Yosys numbers the cells of a module after the whole design's, so a module whose source is unchanged still
# comes out of a new synthesis with other cell names. The merged netlist keeps every module of the release
# netlist and takes only the named modules, and modules that the release lacks, from the new synthesis.
lassign $argv release_file softstart_file out_file
set changed [lrange $argv 3 end]

proc read_modules {file} {
    set channel [open $file]
    set modules [dict create]
    set order {}
    set name ""
    while {[gets $channel line] >= 0} {
        if {$name eq "" && [regexp {^module (\S+?)\s*\(} $line -> name]} {
            set body [list $line]
            continue
        }
        if {$name eq ""} continue
        lappend body $line
        if {$line eq "endmodule"} {
            dict set modules $name [join $body \n]
            lappend order $name
            set name ""
        }
    }
    close $channel
    if {$name ne ""} { error "$file ends inside module $name" }
    if {![llength $order]} { error "no module in $file" }
    return [list $modules $order]
}

proc base_name {module} {
    regsub {^\\\$paramod(\$[0-9a-f]+)?\\} $module {} module
    regsub {\\.*$} $module {} module
    return $module
}

lassign [read_modules $release_file] release release_order
lassign [read_modules $softstart_file] softstart softstart_order

set taken {}
set out [open $out_file.partial w]
foreach name $release_order {
    if {[base_name $name] in $changed} {
        if {![dict exists $softstart $name]} { error "module $name is not in $softstart_file" }
        puts $out [dict get $softstart $name]
        lappend taken $name
    } else {
        puts $out [dict get $release $name]
    }
}
foreach name $softstart_order {
    if {[dict exists $release $name]} continue
    if {[base_name $name] ni $changed} { error "new module $name is not among the changed modules ($changed)" }
    puts $out [dict get $softstart $name]
    lappend taken $name
}
close $out
foreach module $changed {
    set found 0
    foreach name $taken {
        if {[base_name $name] eq $module} { set found 1 }
    }
    if {!$found} { error "changed module $module found in neither netlist" }
}
file rename -force $out_file.partial $out_file
puts "merge_netlist: [llength $taken] modules from the new synthesis: $taken"
