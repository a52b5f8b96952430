source constraints/func.sdc

# MODE
# Memory BIST holds the BIST enable at 1, which times the macros' BIST ports on clk at 120 MHz. Each macro
# wrapper registers the enable next to its macro, so the case is set on the Q of all eight of those registers,
# by their names in the synthesized netlist.
set bist_enable_pins [get_pins {u_core/*/*/bist_enable_q$_DFF*/Q}]
set_case_analysis 1 $bist_enable_pins
