# Run in sta. Environment: NETLIST, SPEF (typical corner), SAIF (full-load activity), SCOPE, OUTPUT (folder).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply 1.2
set period 8.333

# LIBRARIES AND DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design karibib
create_clock -name clk -period $period [get_ports clk]
create_clock -name in_clk -period 92.9 [get_ports in_clk]
create_clock -name spi_sclk -period 200.0 [get_ports spi_sclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL no annotation count in: $annotation"
    exit 1
}
if {$annotated < 100 * $unannotated} {
    puts "FAIL only $annotated pins annotated, $unannotated not"
    exit 1
}

# NET CAPACITANCE
# Nets on a chip port run between the bond pad and its I/O cell, on the pad supply, and are left out.
set scene [sta::cmd_scene]
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
set pin_cap 0.0
set wire_cap 0.0
set nets 0
foreach net [get_nets *] {
    if {[dict exists $ports [get_full_name $net]]} continue
    set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
    set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
    incr nets
}

# POWER
# Groups of design_power are total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total.
set power [sta::design_power $scene]
lassign $power internal switching leakage total
set switched [expr {$switching / ($supply ** 2 / ($period * 1e-9))}]

set summary [open $::env(OUTPUT)/supply_load.txt w]
puts $summary [format "annotated_pins      %d of %d" $annotated [expr {$annotated + $unannotated}]]
puts $summary [format "core_nets           %d" $nets]
puts $summary [format "pin_capacitance_pf  %.1f" [expr {$pin_cap * 1e12}]]
puts $summary [format "wire_capacitance_pf %.1f" [expr {$wire_cap * 1e12}]]
puts $summary [format "switching_mw        %.3f" [expr {$switching * 1e3}]]
puts $summary [format "internal_mw         %.3f" [expr {$internal * 1e3}]]
puts $summary [format "leakage_mw          %.3f" [expr {$leakage * 1e3}]]
puts $summary [format "total_mw            %.3f" [expr {$total * 1e3}]]
foreach group {sequential combinational clock macro pad} index {4 8 12 16 20} {
    puts $summary [format "%-19s %.3f mW (internal %.3f, switching %.3f)" $group \
        [expr {[lindex $power [expr {$index + 3}]] * 1e3}] [expr {[lindex $power $index] * 1e3}] \
        [expr {[lindex $power [expr {$index + 1}]] * 1e3}]]
}
puts $summary [format "switched_pf         %.1f (switching power over V^2 f)" [expr {$switched * 1e12}]]
close $summary

# Power of every instance, for the regions.
set channel [open $::env(OUTPUT)/instance_power.txt w]
foreach inst [get_cells *] {
    puts $channel "[get_full_name $inst] [lindex [sta::instance_power $inst $scene] 3]"
}
close $channel
