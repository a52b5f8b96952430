// Output alignment buffer: decisions in two 512x32 macros, read out at a fixed latency.
module outbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        in_clk,
    input  wire        in_rst_n,

    // ENTRY STREAM AND DECISIONS
    input  wire        entry_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] entry_index,
    input  wire        eq_running,
    input  wire        dec_write,
    input  wire [15:0] dec_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0] dec_entry,

    // SYMBOL OUTPUT
    output reg  [7:0]  out_symbol,
    output reg         out_seg_sync,
    output reg         out_field_sync,
    output reg         out_valid,

    // BIST
    input  wire        bist_active,
    input  wire        bist_enable,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [1:0]  bist_fail
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    // K is the number of in_clk edges from the capture of an entry to the
    // launch of the entry it pushes: three for capture and both crossings,
    // the rest margin.
    localparam [3:0]  K             = 4'd8;
    localparam [11:0] PUSH_DISTANCE = 12'd2000 - {8'd0, K};
    localparam [3:0]  START_COUNT   = K - 4'd1;

    // PUSH SIDE
    reg         push_1;
    reg         push_2;
    reg         push_3;
    reg         push_4;
    reg         push_5;
    reg  [11:0] push_index;
    reg         in_range;
    reg         caught_up;
    wire        push_clk;
    wire        push_index_clk;

    clock_gate u_push_gate (
        .clk         (clk),
        .enable      (entry_valid | push_1 | push_2 | push_3 | push_4 | push_5),
        .test_enable (gate_force),
        .gated_clk   (push_clk)
    );

    clock_gate u_push_index_gate (
        .clk         (push_clk),
        .enable      (entry_valid),
        .test_enable (gate_force),
        .gated_clk   (push_index_clk)
    );

    always @(posedge push_index_clk) begin
        push_index <= entry_index[11:0] - PUSH_DISTANCE;
    end

    always @(posedge push_clk or negedge rst_n) begin
        if (!rst_n) begin
            push_1 <= 1'b0;
            push_2 <= 1'b0;
            push_3 <= 1'b0;
            push_4 <= 1'b0;
            push_5 <= 1'b0;
        end else begin
            push_1 <= entry_valid;
            push_2 <= push_1;
            push_3 <= push_2;
            push_4 <= push_3;
            push_5 <= push_4;
        end
    end

    // WRITTEN RANGE
    // The macros hold the range_length entries that end at range_end. An
    // entry outside the range is pushed as zero with no macro read. Indices
    // are taken modulo 4,096, which is unambiguous because an open range
    // never ends more than 2,048 entries ahead of the push or more than one
    // behind it.
    reg  [11:0] range_end;
    reg  [11:0] range_length;
    wire [11:0] push_distance;

    assign push_distance = range_end - push_index;

    always @(posedge push_clk) begin
        if (push_1) begin
            in_range  <= (push_distance < range_length);
            caught_up <= &push_distance;
        end
    end

    // The range closes once its last entry has been pushed, so that the
    // push index cannot wrap back into it while the equalizer is stopped.
    wire push_read;
    wire close_range;

    assign push_read   = push_2 & in_range;
    assign close_range = push_2 & caught_up;

    // DECISION SIDE CLOCKS
    reg         dec_pending;
    reg         update_pending;
    reg         eq_running_q;
    reg  [10:0] fill_pointer;
    reg  [10:0] fill_end;
    reg         access_1;
    reg         access_2;
    reg         macro_1;
    reg         macro_2;
    wire        filling;
    wire        access;
    wire        mem_clk;
    wire        dec_clk;

    assign filling = (fill_pointer != fill_end);
    assign access  = push_read | dec_pending | filling;

    clock_gate u_mem_side_gate (
        .clk         (clk),
        .enable      (dec_write | update_pending | access | access_1 | access_2 | (eq_running ^ eq_running_q) | close_range | bist_active),
        .test_enable (gate_force),
        .gated_clk   (mem_clk)
    );

    clock_gate u_dec_gate (
        .clk         (mem_clk),
        .enable      (dec_write),
        .test_enable (gate_force),
        .gated_clk   (dec_clk)
    );

    // DECISION WRITES
    reg [11:0] dec_index_q;
    reg [10:0] dec_entry_q;
    reg [11:0] dec_step;

    always @(posedge dec_clk) begin
        dec_index_q <= dec_index[11:0];
        dec_entry_q <= dec_entry;
        dec_step    <= dec_index[11:0] - range_end;
    end

    wire write_now;
    wire fill_now;

    assign write_now = dec_pending & ~push_read;
    assign fill_now  = filling & ~push_read & ~dec_pending;

    always @(posedge mem_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_pending    <= 1'b0;
            update_pending <= 1'b0;
            eq_running_q   <= 1'b0;
        end else begin
            dec_pending    <= dec_write | (dec_pending & ~write_now);
            update_pending <= dec_write;
            eq_running_q   <= eq_running;
        end
    end

    // RANGE UPDATE
    // A step of one extends the range, a forward jump extends it over the
    // skipped entries and fills them, and a step back rewrites entries
    // already in it.
    wire        restart;
    wire        range_empty;
    wire        forward;
    wire        jump;
    wire [11:0] length_sum;

    assign restart     = eq_running & ~eq_running_q;
    assign range_empty = (range_length == 12'd0);
    assign forward     = ~dec_step[11] & (dec_step != 12'd0);
    assign jump        = forward & (dec_step != 12'd1);
    assign length_sum  = range_length + dec_step;

    always @(posedge mem_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_end    <= 12'd0;
            range_length <= 12'd0;
        end else if (restart) begin
            range_length <= 12'd0;
        end else if (update_pending & range_empty) begin
            range_end    <= dec_index_q;
            range_length <= 12'd1;
        end else if (update_pending & forward) begin
            range_end    <= dec_index_q;
            range_length <= length_sum[11] ? 12'd2048 : length_sum;
        end else if (close_range) begin
            range_length <= 12'd0;
        end
    end

    always @(posedge mem_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pointer <= 11'd0;
            fill_end     <= 11'd0;
        end else if (update_pending & jump & ~range_empty & ~restart) begin
            fill_pointer <= range_end[10:0] + 11'd1;
            fill_end     <= dec_index_q[10:0];
        end else if (fill_now) begin
            fill_pointer <= fill_pointer + 11'd1;
        end
    end

    // MACRO PORT
    // The push read owns its slot two cycles after the entry, a decision
    // write waits behind it, and the fill takes the free cycles.
    wire [10:0] access_index;
    wire [10:0] write_entry;
    wire [31:0] write_data;
    wire [31:0] write_mask;

    assign access_index = push_read   ? push_index[10:0]
                        : dec_pending ? dec_index_q[10:0]
                        :               fill_pointer;

    assign write_entry = dec_pending ? dec_entry_q : 11'd0;
    assign write_data  = {5'd0, write_entry, 5'd0, write_entry};
    assign write_mask  = {5'd0, {11{access_index[0]}}, 5'd0, {11{~access_index[0]}}};

    always @(posedge mem_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_1 <= 1'b0;
            access_2 <= 1'b0;
        end else begin
            access_1 <= access;
            access_2 <= access_1;
        end
    end

    always @(posedge mem_clk) begin
        macro_1 <= access_index[10];
        macro_2 <= macro_1;
    end

    // MACROS
    wire [1:0]  macro_enable;
    wire [1:0]  macro_clk_enable;
    wire [31:0] read_word_0;
    wire [31:0] read_word_1;
    wire        mem_rst_n;
    wire        mem_clk_0;
    wire        mem_clk_1;

    assign macro_enable[0] = access & ~access_index[10];
    assign macro_enable[1] = access & access_index[10];

    assign macro_clk_enable[0] = macro_enable[0] | (access_1 & ~macro_1) | (access_2 & ~macro_2) | bist_active;
    assign macro_clk_enable[1] = macro_enable[1] | (access_1 & macro_1) | (access_2 & macro_2) | bist_active;

    // The wrappers leave reset while BIST runs, because the datapath reset
    // is held for the whole run and would otherwise stop the BIST port.
    assign mem_rst_n = rst_n | (bist_active & ~test_mode);

    clock_gate u_mem_gate_0 (
        .clk         (mem_clk),
        .enable      (macro_clk_enable[0]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_0)
    );

    clock_gate u_mem_gate_1 (
        .clk         (mem_clk),
        .enable      (macro_clk_enable[1]),
        .test_enable (gate_force),
        .gated_clk   (mem_clk_1)
    );

    sram_wrapper #(
        .WIDTH (32)
    ) u_mem_0 (
        .clk             (mem_clk_0),
        .rst_n           (mem_rst_n),
        .enable          (macro_enable[0]),
        .write           (~push_read),
        .address         (access_index[9:1]),
        .write_data      (write_data),
        .write_mask      (write_mask),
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
        .write           (~push_read),
        .address         (access_index[9:1]),
        .write_data      (write_data),
        .write_mask      (write_mask),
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

    // FIFO INTO IN_CLK
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] read_entry;
    wire [10:0] push_entry;
    reg  [3:0]  pop_address;
    wire        not_empty;
    wire [10:0] pop_entry;

    assign read_word  = push_index[10] ? read_word_1 : read_word_0;
    assign read_entry = push_index[0] ? read_word[26:16] : read_word[10:0];
    assign push_entry = in_range ? read_entry : 11'd0;

    async_fifo #(
        .ADDR_BITS (4),
        .WIDTH     (11)
    ) u_fifo (
        .test_mode    (test_mode),
        .write_clk    (push_clk),
        .write_rst_n  (rst_n),
        .write_enable (push_5),
        .write_data   (push_entry),
        .read_clk     (in_clk),
        .read_rst_n   (in_rst_n),
        .read_address (pop_address),
        .not_empty    (not_empty),
        .read_data    (pop_entry)
    );

    // POP AND LAUNCH
    // Popping starts on the K-th in_clk edge after reset, never on the FIFO
    // level, so the latency is the same for any phase between the clocks.
    reg  [2:0] wait_count;
    reg        popping;
    wire       pop;

    assign pop = popping & not_empty;

    always @(posedge in_clk or negedge in_rst_n) begin
        if (!in_rst_n) begin
            wait_count <= 3'd0;
            popping    <= 1'b0;
        end else if (!popping) begin
            wait_count <= wait_count + 3'd1;
            popping    <= ({1'b0, wait_count} == START_COUNT);
        end
    end

    always @(posedge in_clk or negedge in_rst_n) begin
        if (!in_rst_n) begin
            pop_address    <= 4'd0;
            out_symbol     <= 8'd0;
            out_seg_sync   <= 1'b0;
            out_field_sync <= 1'b0;
            out_valid      <= 1'b0;
        end else if (pop) begin
            pop_address    <= pop_address + 4'd1;
            out_symbol     <= pop_entry[7:0];
            out_seg_sync   <= pop_entry[8];
            out_field_sync <= pop_entry[9];
            out_valid      <= pop_entry[10];
        end
    end

endmodule
