// Test-mode clock selection and the reset synchronizers of the core.
module clk_rst (
    input  wire clk,
    input  wire in_clk,
    input  wire spi_sclk,
    input  wire rst_n,
    input  wire spi_cs_n,
    input  wire test_mode,
    input  wire soft_reset,
    input  wire bist_hold,
    output wire in_clk_root,
    output wire spi_clk_root,
    output wire regs_rst_n,
    output wire dp_rst_n,
    output wire in_rst_n,
    output wire spi_rst_n
);

    // CLOCK ROOTS
    clock_mux u_in_clk_mux (
        .clk_function (in_clk),
        .clk_test     (clk),
        .select_test  (test_mode),
        .clk_out      (in_clk_root)
    );

    clock_mux u_spi_clk_mux (
        .clk_function (spi_sclk),
        .clk_test     (clk),
        .select_test  (test_mode),
        .clk_out      (spi_clk_root)
    );

    // REGISTER FILE RESET
    reset_sync u_regs_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_out_n (regs_rst_n)
    );

    // DATAPATH RESETS
    wire dp_hold_n;

    assign dp_hold_n = rst_n & ~soft_reset & ~bist_hold;

    reset_sync u_dp_reset (
        .clk       (clk),
        .rst_in_n  (dp_hold_n),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_out_n (dp_rst_n)
    );

    // The soft reset and the BIST hold are clk registers. Each reaches the in_clk side through its
    // own synchronizer, so that side's reset asserts on an in_clk edge, and only rst_n acts at once.
    wire in_pad_rst_n;
    wire in_soft_reset;
    wire in_bist_hold;

    reset_sync u_in_reset (
        .clk       (in_clk_root),
        .rst_in_n  (rst_n),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_out_n (in_pad_rst_n)
    );

    sync_bit u_in_soft_reset_sync (
        .clk   (in_clk_root),
        .rst_n (in_pad_rst_n),
        .d     (soft_reset),
        .q     (in_soft_reset)
    );

    sync_bit u_in_bist_hold_sync (
        .clk   (in_clk_root),
        .rst_n (in_pad_rst_n),
        .d     (bist_hold),
        .q     (in_bist_hold)
    );

    assign in_rst_n = in_pad_rst_n & (test_mode | ~(in_soft_reset | in_bist_hold));

    // SPI FRAME RESET
    // No synchronizer: spi_sclk stops between frames, so the frame logic
    // leaves reset as spi_cs_n falls and the recovery check covers it.
    assign spi_rst_n = rst_n & (test_mode | ~spi_cs_n);

endmodule
