# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name in_clk -period 92.9 [get_ports in_clk]
create_clock -name spi_sclk -period 200.0 [get_ports spi_sclk]

# The symbol clock leaves the in_clk tree root through the east pad, so the output budget counts from that pad.
create_generated_clock -name out_clk -source [get_ports in_clk] -divide_by 1 [get_ports out_clk]

# MODE
# Functional mode selects the functional clocks at the test-mode clock muxes.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# Every port ends on a pad, so its budget counts from the edge at the clock pad and takes no reference pin.

# SAMPLE INPUT (in_clk)
set sample_inputs [get_ports {in_sample[*] in_valid}]
set_input_delay -clock in_clk -max 40.0 $sample_inputs
set_input_delay -clock in_clk -min 0.0 $sample_inputs

# SYMBOL OUTPUT (out_clk)
set symbol_outputs [get_ports {out_symbol[*] out_seg_sync out_field_sync out_valid}]
set_output_delay -clock out_clk -max 42.0 $symbol_outputs
set_output_delay -clock out_clk -min 0.0 $symbol_outputs

# SPI (spi_sclk)
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 80.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 80.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SCAN
# scan_in reaches only the scan data pin of the first flop of each chain, which scan_en at 0 deselects, so its
# value never reaches a register in functional operation. It is held so that no path starts at it, and shift
# mode times it.
set_case_analysis 0 [get_ports {scan_in[*]}]

# RESET AND STATUS
# rst_n is asynchronous to every clock and reaches only reset pins: bound it to one clk period so that every
# synchronizer and the SPI frame logic see it within a cycle, and leave it without a clocked budget.
set_max_delay 8.333 -from [get_ports rst_n]
# Reset assertion is asynchronous and release goes through synchronizers, so there is no hold relation at the pad.
set_false_path -hold -from [get_ports rst_n]
# lock is a level that the board samples at any time: bound the pad path, no clocked budget.
set_max_delay 20.0 -to [get_ports lock]
# lock is a status level that the board reads without a clock, so it has no hold relation.
set_false_path -hold -to [get_ports lock]

# CROSSINGS
# The input FIFO hands entries to clk through Gray pointers and two-flop synchronizers, and the in_clk side's hold
# state comes back through one: bound every path across to one clk period, so that a pointer and the entry it
# points at arrive within one sampling cycle of each other.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
# The synchronizers resolve the crossing, so there is no hold relation between the two clocks.
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]
# The output FIFO hands entries to in_clk in the same way, and the soft reset, the BIST hold and the clk side's
# wait for the in_clk reset reach that reset through two-flop synchronizers: one clk period across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
# The synchronizers resolve the crossing, so there is no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]
# An SPI request toggles a flag that clk synchronizes, with the frame held still behind it: one clk period across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# The synchronizer resolves the crossing, so there is no hold relation between the two clocks.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# Read data for the SPI shift register is held still for the whole frame once the request is served: one clk period across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# The read data is stable long before the next spi_sclk edge samples it, so there is no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
