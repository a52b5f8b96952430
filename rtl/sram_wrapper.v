// One single-port SRAM macro with registered request, registered read data and a BIST comparator.
module sram_wrapper #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,

    // FUNCTIONAL PORT
    input  wire             enable,
    input  wire             write,
    input  wire [8:0]       address,
    input  wire [WIDTH-1:0] write_data,
    input  wire [WIDTH-1:0] write_mask,
    output reg  [WIDTH-1:0] read_data,

    // BIST PORT
    input  wire             bist_enable,
    input  wire             bist_mem_enable,
    input  wire             bist_write,
    input  wire             bist_read,
    input  wire [8:0]       bist_address,
    input  wire             bist_data,
    input  wire             bist_clear,
    output reg              bist_fail
);

    // REQUEST REGISTERS
    reg             enable_q;
    reg             write_q;
    reg [8:0]       address_q;
    reg [WIDTH-1:0] data_q;
    reg [WIDTH-1:0] mask_q;
    reg             bist_enable_q;
    reg             bist_mem_enable_q;
    reg             bist_write_q;
    reg             bist_read_q;
    reg [8:0]       bist_address_q;
    reg             bist_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q          <= 1'b0;
            write_q           <= 1'b0;
            bist_enable_q     <= 1'b0;
            bist_mem_enable_q <= 1'b0;
            bist_write_q      <= 1'b0;
            bist_read_q       <= 1'b0;
        end else begin
            enable_q          <= enable;
            write_q           <= write;
            bist_enable_q     <= bist_enable;
            bist_mem_enable_q <= bist_mem_enable;
            bist_write_q      <= bist_write;
            bist_read_q       <= bist_read;
        end
    end

    // Address and data load only with a request, so an idle macro sees no toggling pins.
    always @(posedge clk) begin
        if (enable) begin
            address_q <= address;
            data_q    <= write_data;
            mask_q    <= write_mask;
        end
        if (bist_mem_enable) begin
            bist_address_q <= bist_address;
            bist_data_q    <= bist_data;
        end
    end

    // MACRO
    wire [WIDTH-1:0] macro_dout;
    wire             read_q;
    wire             bist_read_access;

    assign read_q           = enable_q & ~write_q;
    assign bist_read_access = bist_mem_enable_q & bist_read_q;

    generate
        if (WIDTH == 32) begin : g_512x32
            RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
                .A_CLK       (clk),
                .A_MEN       (enable_q),
                .A_WEN       (write_q),
                .A_REN       (read_q),
                .A_ADDR      (address_q),
                .A_DIN       (data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask_q),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable_q),
                .A_BIST_MEN  (bist_mem_enable_q),
                .A_BIST_WEN  (bist_write_q),
                .A_BIST_REN  (bist_read_q),
                .A_BIST_ADDR (bist_address_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}})
            );
        end else begin : g_512x16
            RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
                .A_CLK       (clk),
                .A_MEN       (enable_q),
                .A_WEN       (write_q),
                .A_REN       (read_q),
                .A_ADDR      (address_q),
                .A_DIN       (data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask_q),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable_q),
                .A_BIST_MEN  (bist_mem_enable_q),
                .A_BIST_WEN  (bist_write_q),
                .A_BIST_REN  (bist_read_q),
                .A_BIST_ADDR (bist_address_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}})
            );
        end
    endgenerate

    // READ DATA
    reg read_done;
    reg bist_read_done;
    reg bist_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done      <= 1'b0;
            bist_read_done <= 1'b0;
            bist_expect    <= 1'b0;
        end else begin
            read_done      <= read_q;
            bist_read_done <= bist_read_access;
            bist_expect    <= bist_data_q;
        end
    end

    always @(posedge clk) begin
        if (read_done | bist_read_done) begin
            read_data <= macro_dout;
        end
    end

    // BIST COMPARE
    reg bist_check;
    reg bist_check_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_check        <= 1'b0;
            bist_check_expect <= 1'b0;
            bist_fail         <= 1'b0;
        end else begin
            bist_check        <= bist_read_done;
            bist_check_expect <= bist_expect;
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (bist_check && (read_data != {WIDTH{bist_check_expect}})) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
