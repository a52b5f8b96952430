// Sample capture on in_clk and the entry stream into the core clock.
module in_port (
    input  wire        in_clk,
    input  wire        in_rst_n,
    input  wire [9:0]  in_sample,
    input  wire        in_valid,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    output reg         entry_valid,
    output reg  [9:0]  entry_sample,
    output reg         entry_flag,
    output reg  [15:0] entry_index
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    // CAPTURE AND CROSSING
    // The FIFO slots are the capture registers: every in_clk edge out of
    // reset writes one entry, whatever in_valid says.
    reg         started;
    wire [2:0]  read_address;
    wire        not_empty;
    wire [10:0] read_data;

    assign read_address = entry_index[2:0] + {2'b00, started};

    async_fifo #(
        .ADDR_BITS (3),
        .WIDTH     (11)
    ) u_fifo (
        .test_mode    (test_mode),
        .write_clk    (in_clk),
        .write_rst_n  (in_rst_n),
        .write_enable (1'b1),
        .write_data   ({in_valid, in_sample}),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_address (read_address),
        .not_empty    (not_empty),
        .read_data    (read_data)
    );

    // ENTRY REGISTERS
    wire entry_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (not_empty),
        .test_enable (gate_force),
        .gated_clk   (entry_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= not_empty;
        end
    end

    // The index stays at 0 for the first entry after reset and counts from
    // the second on.
    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            started     <= 1'b0;
            entry_index <= 16'd0;
        end else begin
            started     <= 1'b1;
            entry_index <= entry_index + {15'd0, started};
        end
    end

    always @(posedge entry_clk) begin
        entry_flag   <= read_data[10];
        entry_sample <= read_data[9:0];
    end

endmodule
