// Clock-crossing FIFO with a Gray write pointer and one gated clock per slot.
module async_fifo #(
    parameter ADDR_BITS = 3,
    parameter WIDTH     = 11
) (
    input  wire                 test_mode,

    // WRITE SIDE
    input  wire                 write_clk,
    input  wire                 write_rst_n,
    input  wire                 write_enable,
    input  wire [WIDTH-1:0]     write_data,

    // READ SIDE
    input  wire                 read_clk,
    input  wire                 read_rst_n,
    input  wire [ADDR_BITS-1:0] read_address,
    output wire                 not_empty,
    output wire [WIDTH-1:0]     read_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    // WRITE POINTER
    // Both ports run at a fixed rate with fewer than DEPTH entries in flight,
    // so the writer never checks for full and no read pointer comes back.
    reg  [ADDR_BITS-1:0] write_gray;
    wire [ADDR_BITS-1:0] write_bin;
    wire [ADDR_BITS-1:0] write_bin_next;

    assign write_bin[ADDR_BITS-1] = write_gray[ADDR_BITS-1];

    genvar bit_index;
    generate
        for (bit_index = ADDR_BITS - 2; bit_index >= 0; bit_index = bit_index - 1) begin : g_write_bin
            assign write_bin[bit_index] = write_bin[bit_index+1] ^ write_gray[bit_index];
        end
    endgenerate

    assign write_bin_next = write_bin + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray <= {ADDR_BITS{1'b0}};
        end else if (write_enable) begin
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // SLOTS
    wire [DEPTH*WIDTH-1:0] slot_bus;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [ADDR_BITS-1:0] SLOT_ADDRESS = slot;

            wire             slot_clk;
            reg  [WIDTH-1:0] slot_q;

            clock_gate u_slot_gate (
                .clk         (write_clk),
                .enable      (write_enable & (write_bin == SLOT_ADDRESS)),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_q <= write_data;
            end

            assign slot_bus[slot*WIDTH +: WIDTH] = slot_q;
        end
    endgenerate

    // READ SIDE
    wire [ADDR_BITS-1:0] write_gray_sync;
    wire [ADDR_BITS-1:0] read_gray;

    generate
        for (bit_index = 0; bit_index < ADDR_BITS; bit_index = bit_index + 1) begin : g_sync
            sync_bit u_sync (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    assign read_gray = read_address ^ (read_address >> 1);
    assign not_empty = (write_gray_sync != read_gray);
    assign read_data = slot_bus[read_address*WIDTH +: WIDTH];

endmodule
