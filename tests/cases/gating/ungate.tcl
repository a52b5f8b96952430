# Bad case for the gating share: moves every third gated flip-flop of the placed database onto
# the clock pad's net, and writes the result to BAD_DB.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set root [[[$block findInst pad_clk] findITerm p2c] getNet]
set moved 0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {gcp_} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    incr count
    if {$gate eq "" || $count % 3 != 0} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $root
    incr moved
}
puts "moved $moved flip-flops off their gates"
write_db $::env(BAD_DB)
