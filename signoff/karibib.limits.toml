kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["in_clk", "out_clk"]
modes = ["func", "bist"]
period_ns = 92.9
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 42.0]

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 80.0]
output_ns = [0.0, 80.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_throughput_msps"
min = 10.9

[[goal]]
figure = "die_area_um2"
max = 7290000.0
