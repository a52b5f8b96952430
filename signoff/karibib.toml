include = "signoff/karibib.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# CORNERS: pad Liberty beside the kit's cells and macros
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Full load is judged from the last lane's join to the end of the run, as the project's own power figures are.
# The lock search and the soft start before it would lower the power that the IR drop is judged at.
[power]
workload = "test=full_load"
from_ns = "join_done_ns"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["pad_out_symbol_*/pad", "pad_out_seg_sync/pad", "pad_out_field_sync/pad", "pad_out_valid/pad",
        "pad_out_clk/pad", "pad_lock/pad", "pad_spi_miso/pad", "pad_scan_out_*/pad"]
reason = "the board loads every output with 10 pF, above the pad Liberty's 2.1 pF limit at the slow corner, while its tables reach 10 pF"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from rst_n (review row R7), which the tester holds still through a shift"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "spi_sclk is stopped between frames, so the SPI frame logic has no reset synchronizer: it is held in reset while rst_n is low or spi_cs_n is high, and spi_cs_n falls at least 100 ns before the first edge (review row R5)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.soft_reset", "u_core.u_mbist.hold_window", "u_core.u_clk_rst.in_wait"]
to = ["u_core.u_clk_rst.u_in_soft_reset_sync.stage1", "u_core.u_clk_rst.u_in_bist_hold_sync.stage1",
      "u_core.u_clk_rst.u_in_wait_sync.stage1"]
reason = "the SPI soft reset, the BIST hold and the clk side's wait for the in_clk reset reach the in_clk side through a two-flop synchronizer each, whose outputs assert and release the in_clk reset on in_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.in_held"]
to = ["u_core.u_clk_rst.u_in_held_sync.stage1"]
reason = "the in_clk register that shows the in_clk side held in reset reaches clk through a two-flop synchronizer, whose output ends the clk side's wait for that reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip reset reaches each clock domain through its own two-stage reset synchronizer; the SPI soft reset, the BIST hold and the wait for the in_clk reset reach the in_clk side only through the synchroniser entry above"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_port.u_fifo.write_gray", "u_core.u_in_port.u_fifo.write_bin[2]", "u_core.u_outbuf.u_fifo.write_gray",
        "u_core.u_spi.request_toggle"]
reason = "Gray-coded FIFO write pointers (the top bit of a binary and a Gray count is one register) and the SPI request toggle, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_port.u_fifo.g_slot[*].slot_q", "u_core.u_outbuf.u_fifo.g_slot[*].slot_q",
        "u_core.u_spi.frame_data", "u_core.u_spi.frame_header"]
reason = "FIFO words and the SPI request's address and data, read only after the synchronized pointer or toggle shows them written"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.spi_miso"]
reason = "the register read data is held by the request handshake for over a microsecond before the frame logic shifts it out"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_regs_reset.stage2"]
to = ["u_core.u_spi.request_toggle"]
reason = "the register-side reset that clears the SPI request toggle is released a few clk cycles after rst_n rises, long before the eighth SPI edge of a frame can flip the toggle"
