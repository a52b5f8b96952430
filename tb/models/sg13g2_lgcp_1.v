// Latch-based clock gate of the kit without a test enable, for simulations that take every other cell from Liberty.
module sg13g2_lgcp_1 (
    input  wire GATE,
    input  wire CLK,
    output wire GCLK
);

    /* verilator lint_off LATCH */
    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
