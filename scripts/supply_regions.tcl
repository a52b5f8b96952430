# Run in openroad. Environment: CHECK_DB (the database of the netlist that supply_load.tcl read), OUTPUT.
source flow/settings.tcl
source flow/scripts/regions.tcl

if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL read $::env(CHECK_DB): $message"
    exit 1
}
set block [ord::get_db_block]

# The timer prints bus brackets plain and the database escapes them, so both are compared without escapes.
set power {}
set channel [open $::env(OUTPUT)/instance_power.txt]
while {[gets $channel line] >= 0} {
    dict set power [string map {\\ {}} [lindex $line 0]] [lindex $line 1]
}
close $channel

set regions [region_boxes]
set sums [dict map {name box} $regions { expr {0.0} }]
set outside 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} continue
    incr matched
    set watts [dict get $power $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region ""
    dict for {candidate area} $regions {
        if {[inside $x $y $area]} {
            set region $candidate
            break
        }
    }
    if {$region eq ""} {
        set outside [expr {$outside + $watts}]
    } else {
        dict set sums $region [expr {[dict get $sums $region] + $watts}]
    }
}
if {$matched != [dict size $power]} {
    puts "FAIL [expr {[dict size $power] - $matched}] of [dict size $power] instances with power are not in $::env(CHECK_DB)"
    exit 1
}

# REPORT
set core [tcl::mathop::+ {*}[dict values $sums]]
set report [open $::env(OUTPUT)/supply_regions.txt w]
puts $report [format "%-13s %10s %7s" region power_mw share]
dict for {region watts} $sums {
    puts $report [format "%-13s %10.3f %7.3f" $region [expr {$watts * 1e3}] [expr {$watts / $core}]]
}
puts $report [format "%-13s %10.3f" "core" [expr {$core * 1e3}]]
puts $report [format "%-13s %10.3f" "outside core" [expr {$outside * 1e3}]]
close $report
