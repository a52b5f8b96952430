// Input segment buffer: four 512x32 macros holding the last 4,096 entries.
module inbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // ENTRY STREAM
    input  wire        entry_valid,
    input  wire [9:0]  entry_sample,
    input  wire        entry_flag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] entry_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        seg_flag,

    // EQUALIZER READ PORT
    input  wire        eq_read_request,
    input  wire [11:0] eq_read_index,
    output wire [11:0] eq_read_data,
    output reg         eq_read_ready,

    // PROFILER READ PORT
    input  wire        prof_read_request,
    input  wire [10:0] prof_read_word,
    output wire        prof_read_grant,
    output wire [31:0] prof_read_data,
    output reg         prof_read_ready,

    // BIST
    input  wire        bist_active,
    input  wire        bist_enable,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [3:0]  bist_fail
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    // PORT ARBITRATION
    // One access a cycle over all four macros. The equalizer always wins, a
    // pending write waits at most one cycle since the equalizer never asks
    // twice in three, and the profiler takes the cycles left over.
    reg         write_pending;
    reg  [10:0] write_word;
    wire        access;
    wire        write_now;
    wire [1:0]  access_macro;
    wire [8:0]  access_row;

    assign prof_read_grant = ~eq_read_request & ~write_pending;
    assign access          = eq_read_request | write_pending | prof_read_request;
    assign write_now       = write_pending & ~eq_read_request;

    assign access_macro = eq_read_request ? eq_read_index[11:10]
                        : write_pending   ? write_word[10:9]
                        :                   prof_read_word[10:9];

    assign access_row = eq_read_request ? eq_read_index[9:1]
                      : write_pending   ? write_word[8:0]
                      :                   prof_read_word[8:0];

    // UNIT CLOCK
    reg        access_1;
    reg        access_2;
    reg [1:0]  macro_1;
    reg [1:0]  macro_2;
    wire       unit_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (entry_valid | access | access_1 | access_2 | eq_read_ready | prof_read_ready | bist_active),
        .test_enable (gate_force),
        .gated_clk   (unit_clk)
    );

    // ENTRY PAIRING
    wire        even_clk;
    wire        odd_clk;
    reg  [11:0] even_entry;
    reg  [11:0] odd_entry;

    clock_gate u_even_gate (
        .clk         (unit_clk),
        .enable      (entry_valid & ~entry_index[0]),
        .test_enable (gate_force),
        .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (unit_clk),
        .enable      (entry_valid & entry_index[0]),
        .test_enable (gate_force),
        .gated_clk   (odd_clk)
    );

    always @(posedge even_clk) begin
        even_entry <= {seg_flag, entry_flag, entry_sample};
    end

    always @(posedge odd_clk) begin
        odd_entry  <= {seg_flag, entry_flag, entry_sample};
        write_word <= entry_index[11:1];
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (entry_valid & entry_index[0]) begin
            write_pending <= 1'b1;
        end else if (write_now) begin
            write_pending <= 1'b0;
        end
    end

    // READ PIPELINE
    // Follows each access through the wrapper's three register stages to
    // pick the macro and half of the returned word.
    reg        eq_1;
    reg        eq_2;
    reg        prof_1;
    reg        prof_2;
    reg        half_1;
    reg        half_2;
    reg        half_3;
    reg [1:0]  macro_3;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_1        <= 1'b0;
            access_2        <= 1'b0;
            eq_1            <= 1'b0;
            eq_2            <= 1'b0;
            eq_read_ready   <= 1'b0;
            prof_1          <= 1'b0;
            prof_2          <= 1'b0;
            prof_read_ready <= 1'b0;
        end else begin
            access_1        <= access;
            access_2        <= access_1;
            eq_1            <= eq_read_request;
            eq_2            <= eq_1;
            eq_read_ready   <= eq_2;
            prof_1          <= prof_read_request & prof_read_grant;
            prof_2          <= prof_1;
            prof_read_ready <= prof_2;
        end
    end

    always @(posedge unit_clk) begin
        macro_1 <= access_macro;
        macro_2 <= macro_1;
        macro_3 <= macro_2;
        half_1  <= eq_read_index[0];
        half_2  <= half_1;
        half_3  <= half_2;
    end

    // MACROS
    wire [31:0] write_data;
    wire [31:0] read_word_0;
    wire [31:0] read_word_1;
    wire [31:0] read_word_2;
    wire [31:0] read_word_3;
    wire [3:0]  macro_enable;
    wire [3:0]  macro_clk_enable;
    wire        mem_rst_n;

    assign write_data = {4'b0000, odd_entry, 4'b0000, even_entry};

    // The wrappers leave reset while BIST runs, because the datapath reset
    // is held for the whole run and would otherwise stop the BIST port.
    assign mem_rst_n = rst_n | (bist_active & ~test_mode);

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_enable
            localparam [1:0] MACRO_ADDRESS = macro;

            assign macro_enable[macro]     = access & (access_macro == MACRO_ADDRESS);
            assign macro_clk_enable[macro] = macro_enable[macro]
                                           | (access_1 & (macro_1 == MACRO_ADDRESS))
                                           | (access_2 & (macro_2 == MACRO_ADDRESS))
                                           | bist_active;
        end
    endgenerate

    wire mem_clk_0;
    wire mem_clk_1;
    wire mem_clk_2;
    wire mem_clk_3;

    clock_gate u_mem_gate_0 (
        .clk         (unit_clk),
        .enable      (macro_clk_enable[0]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_0)
    );

    clock_gate u_mem_gate_1 (
        .clk         (unit_clk),
        .enable      (macro_clk_enable[1]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_1)
    );

    clock_gate u_mem_gate_2 (
        .clk         (unit_clk),
        .enable      (macro_clk_enable[2]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_2)
    );

    clock_gate u_mem_gate_3 (
        .clk         (unit_clk),
        .enable      (macro_clk_enable[3]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_3)
    );

    sram_wrapper #(
        .WIDTH (32)
    ) u_mem_0 (
        .clk             (mem_clk_0),
        .rst_n           (mem_rst_n),
        .enable          (macro_enable[0]),
        .write           (write_now),
        .address         (access_row),
        .write_data      (write_data),
        .write_mask      (32'hFFFFFFFF),
        .read_data       (read_word_0),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[0])
    );

    sram_wrapper #(
        .WIDTH (32)
    ) u_mem_1 (
        .clk             (mem_clk_1),
        .rst_n           (mem_rst_n),
        .enable          (macro_enable[1]),
        .write           (write_now),
        .address         (access_row),
        .write_data      (write_data),
        .write_mask      (32'hFFFFFFFF),
        .read_data       (read_word_1),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[1])
    );

    sram_wrapper #(
        .WIDTH (32)
    ) u_mem_2 (
        .clk             (mem_clk_2),
        .rst_n           (mem_rst_n),
        .enable          (macro_enable[2]),
        .write           (write_now),
        .address         (access_row),
        .write_data      (write_data),
        .write_mask      (32'hFFFFFFFF),
        .read_data       (read_word_2),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[2])
    );

    sram_wrapper #(
        .WIDTH (32)
    ) u_mem_3 (
        .clk             (mem_clk_3),
        .rst_n           (mem_rst_n),
        .enable          (macro_enable[3]),
        .write           (write_now),
        .address         (access_row),
        .write_data      (write_data),
        .write_mask      (32'hFFFFFFFF),
        .read_data       (read_word_3),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[3])
    );

    // READ DATA
    reg [31:0] read_word;

    always @(*) begin
        case (macro_3)
            2'd0:    read_word = read_word_0;
            2'd1:    read_word = read_word_1;
            2'd2:    read_word = read_word_2;
            default: read_word = read_word_3;
        endcase
    end

    assign prof_read_data = read_word;
    assign eq_read_data   = half_3 ? read_word[27:16] : read_word[11:0];

endmodule
