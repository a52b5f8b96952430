# Run in sta: power of each workload by hierarchy group, for finding where partial load spends its power.
# Environment: NETLIST, SAIF_DIR, SCOPE and SPEF as for power_ratio.tcl, DEPTH (instance levels kept in
# a group name), REPORT (output file).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set workloads {full_load partial_load idle}
set depth $::env(DEPTH)

# LIBRARIES AND DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design karibib
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name in_clk -period 92.9 [get_ports in_clk]
create_clock -name spi_sclk -period 200.0 [get_ports spi_sclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# GROUPS
# Macros and pads are kept apart, as the ratios leave them out. Cells at the top level of a flat netlist are
# the clock tree and the repair buffers.
set groups [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set reference [get_property $cell ref_name]
    set path [split [get_full_name $cell] /]
    if {[string match RM_IHPSG13_* $reference]} {
        set group "(macros)"
    } elseif {[regexp {Pad|^bondpad|^sg13g2_Corner|^sg13g2_Filler} $reference]} {
        set group "(pads)"
    } elseif {[llength $path] == 1} {
        set group "(top level)"
    } else {
        set group [join [lrange $path 0 [expr {min($depth, [llength $path] - 1) - 1}]] /]
    }
    dict lappend groups $group $cell
}

# POWER BY GROUP
set power [dict create]
foreach workload $workloads {
    read_saif -scope $::env(SCOPE) [file join $::env(SAIF_DIR) $workload.saif]
    dict for {group cells} $groups {
        set sum 0.0
        foreach cell $cells {
            set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        }
        dict set power $group $workload $sum
    }
}

# REPORT
set rows {}
dict for {group values} $power {
    lappend rows [list $group [dict get $values full_load] [dict get $values partial_load] [dict get $values idle]]
}
set channel [open $::env(REPORT) w]
puts $channel [format "%-48s %10s %10s %10s %8s" group full_mw partial_mw idle_mw cells]
set totals {0.0 0.0 0.0}
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row group full partial idle
    puts $channel [format "%-48s %10.4f %10.4f %10.4f %8d" $group [expr {$full * 1e3}] [expr {$partial * 1e3}] \
        [expr {$idle * 1e3}] [llength [dict get $groups $group]]]
    if {$group ni {"(macros)" "(pads)"}} {
        set totals [list [expr {[lindex $totals 0] + $full}] [expr {[lindex $totals 1] + $partial}] \
            [expr {[lindex $totals 2] + $idle}]]
    }
}
puts $channel [format "%-48s %10.4f %10.4f %10.4f" "standard cells" {*}[lmap value $totals {expr {$value * 1e3}}]]
close $channel
