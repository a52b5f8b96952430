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
    // A hold is not left on the clk side until the in_clk side has been seen in reset. Otherwise a
    // stopped or slow in_clk misses the hold, and the clk side restarts against stale FIFO pointers.
    wire hold;
    wire dp_hold_n;
    wire in_held_seen;
    reg  in_wait;                  // hold not yet seen by the in_clk side

    assign hold      = soft_reset | bist_hold;
    assign dp_hold_n = rst_n & ~hold & ~in_wait;

    always @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            in_wait <= 1'b0;
        end else begin
            in_wait <= (in_wait | hold) & ~in_held_seen;
        end
    end

    reset_sync u_dp_reset (
        .clk       (clk),
        .rst_in_n  (dp_hold_n),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_out_n (dp_rst_n)
    );

    // The soft reset and the BIST hold are clk registers. Each reaches the in_clk side through its
    // own synchronizer, so that side's reset asserts on an in_clk edge, and only rst_n acts at once.
    // The wait for the in_clk side takes a third synchronizer, which keeps that side in reset when
    // in_clk comes back after a hold that it missed.
    wire in_pad_rst_n;
    wire in_soft_reset;
    wire in_bist_hold;
    wire in_hold_wait;
    reg  in_held;                  // in_clk side in a hold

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

    sync_bit u_in_wait_sync (
        .clk   (in_clk_root),
        .rst_n (in_pad_rst_n),
        .d     (in_wait),
        .q     (in_hold_wait)
    );

    assign in_rst_n = in_pad_rst_n & (test_mode | ~(in_soft_reset | in_bist_hold | in_hold_wait));

    always @(posedge in_clk_root or negedge in_pad_rst_n) begin
        if (!in_pad_rst_n) begin
            in_held <= 1'b0;
        end else begin
            in_held <= in_soft_reset | in_bist_hold | in_hold_wait;
        end
    end

    sync_bit u_in_held_sync (
        .clk   (clk),
        .rst_n (regs_rst_n),
        .d     (in_held),
        .q     (in_held_seen)
    );

    // SPI FRAME RESET
    // No synchronizer: spi_sclk stops between frames, so the frame logic
    // leaves reset as spi_cs_n falls and the recovery check covers it.
    assign spi_rst_n = rst_n & (test_mode | ~spi_cs_n);

endmodule
