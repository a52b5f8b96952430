# Corners and modes from the generated tables in $build/views.tcl.

proc view_corner {name} {
    foreach row $::view_corners {
        if {[lindex $row 0] eq $name} { return $row }
    }
    error "no corner $name in the corner table"
}

proc view_mode {name} {
    foreach row $::view_modes {
        if {[lindex $row 0] eq $name} { return $row }
    }
    error "no mode $name in the mode table"
}

proc mode_corners {mode} {
    return [lindex [view_mode $mode] 2]
}

# Defines every corner that the mode asks for and reads its libraries. A corner whose libraries can't be read
# is recorded and left out, so that the others still load. Returns the corners that loaded.
proc load_corners {mode} {
    set requested [mode_corners $mode]
    define_corners {*}$requested
    set loaded {}
    foreach name $requested {
        if {[catch {
            lassign [view_corner $name] corner role libraries
            foreach library $libraries {
                if {![file readable $library]} { error "no library $library" }
                read_liberty -corner $corner $library
            }
        } message]} {
            dict set ::corner_outcome $name "FAILED $message"
            puts "corner $name FAILED: $message"
            continue
        }
        lappend loaded $name
    }
    return $loaded
}

# Reads the mode's SDC, from the project's root.
proc read_mode {mode} {
    read_sdc [lindex [view_mode $mode] 1]
}

# Runs body once for each requested corner, with the variables corner and report set, and writes the report
# through a temporary name. The manifest lists every requested corner and its outcome. Returns the number
# of corners that produced no report.
proc corner_reports {corners directory body} {
    file mkdir $directory
    set manifest [open $directory/manifest.txt.partial w]
    set failed 0
    foreach corner $corners {
        if {[dict exists $::corner_outcome $corner]} {
            incr failed
            puts $manifest "$corner [dict get $::corner_outcome $corner]"
            continue
        }
        set report $directory/$corner.rpt
        if {[catch {
            uplevel 1 [list set corner $corner]
            uplevel 1 [list set report $report.partial]
            uplevel 1 $body
            set f [open $report.partial a]
            puts $f "End of report"
            close $f
            file rename -force $report.partial $report
        } message]} {
            incr failed
            puts $manifest "$corner FAILED [string map {"\n" " "} $message]"
            puts "corner $corner FAILED: $message"
            continue
        }
        puts $manifest "$corner OK $report"
    }
    close $manifest
    file rename -force $directory/manifest.txt.partial $directory/manifest.txt
    return $failed
}

set ::corner_outcome {}
