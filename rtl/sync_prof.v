// Segment sync tracker, field sync detector and PN511 channel profiler.
module sync_prof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // ENTRY STREAM
    input  wire        entry_valid,
    input  wire [9:0]  entry_sample,
    input  wire        entry_flag,
    input  wire [15:0] entry_index,
    output wire        seg_flag,

    // SETTINGS
    input  wire [15:0] sync_threshold,
    input  wire [15:0] field_threshold,
    input  wire [3:0]  reloc_margin,
    input  wire        eq_running,
    input  wire        move_strobe,
    input  wire [9:0]  move_lag,

    // INPUT BUFFER READ PORT
    output reg         prof_read_request,
    output reg  [10:0] prof_read_word,
    input  wire        prof_read_grant,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] prof_read_data,     // segment flags and spare bits are not needed here
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        prof_read_ready,

    // PROFILE READ OVER SPI
    input  wire        profile_read_request,
    input  wire [8:0]  profile_read_address,
    output wire [15:0] profile_read_data,
    output reg         profile_read_ready,

    // STATUS
    output reg         seg_lock,
    output reg  [15:0] field_index,
    output reg         field_strobe,
    output reg         field_seen,
    output reg         profile_busy,
    output reg         pre_echo,
    output reg         pre_echo_strobe,
    output reg  [9:0]  peak_lag,
    output reg  [15:0] peak_magnitude,
    output reg  [15:0] main_magnitude,
    output reg         peak_negative,

    // BIST
    input  wire        bist_active,
    input  wire        bist_enable,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam [8:0] PN_SEED = 9'b010000000;   // b[0..8] = 0 0 0 0 0 0 0 1 0, b[0] in bit 0

    // CLOCKS
    wire unit_clk;
    wire entry_clk;
    wire eval_clk;
    wire field_clk;
    wire start_clk;
    wire prof_clk;
    wire sample_clk;
    wire gen_clk;
    wire acc_clk;
    wire mag_clk;
    wire peak_clk;
    wire main_clk;
    wire result_clk;
    wire mem_clk;

    // ENTRY HISTORY
    reg  [9:0]  history_1;       // x[j] after entry j
    reg  [9:0]  history_2;
    reg  [9:0]  history_3;
    reg  [9:0]  clipped_1;       // x[j] clipped to T/4
    reg  [9:0]  clipped_2;
    reg  [9:0]  clipped_3;
    reg  [11:0] sync_sum;        // s(j-3)
    reg  [11:0] clipped_sum;     // s(j-3) from clipped samples
    reg         sync_sum_valid;
    reg  [1:0]  warmup;
    reg         entry_flagged;
    reg         entry_q;

    wire [9:0]  entry_x;
    wire        clip_active;
    wire [8:0]  clip_limit;
    wire        clip_high;
    wire        clip_low;
    wire [9:0]  entry_clipped;
    wire [11:0] sync_sum_next;
    wire [11:0] clipped_sum_next;

    assign entry_x = entry_flag ? entry_sample : 10'd0;

    // From T = 2048 on the limit is 512 or more, which no sample exceeds.
    assign clip_active   = (sync_threshold[15:11] == 5'd0);
    assign clip_limit    = sync_threshold[10:2];
    assign clip_high     = clip_active & ($signed({entry_x[9], entry_x}) > $signed({2'b00, clip_limit}));
    assign clip_low      = clip_active & ($signed({entry_x[9], entry_x}) < -$signed({2'b00, clip_limit}));
    assign entry_clipped = clip_high ? {1'b0, clip_limit} :
                           clip_low  ? -{1'b0, clip_limit} :
                           entry_x;

    assign sync_sum_next = {{2{history_3[9]}}, history_3}
                         - {{2{history_2[9]}}, history_2}
                         - {{2{history_1[9]}}, history_1}
                         + {{2{entry_x[9]}}, entry_x};

    assign clipped_sum_next = {{2{clipped_3[9]}}, clipped_3}
                            - {{2{clipped_2[9]}}, clipped_2}
                            - {{2{clipped_1[9]}}, clipped_1}
                            + {{2{entry_clipped[9]}}, entry_clipped};

    clock_gate u_entry_gate (
        .clk         (unit_clk),
        .enable      (entry_valid),
        .test_enable (gate_force),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_1      <= 10'd0;
            history_2      <= 10'd0;
            history_3      <= 10'd0;
            clipped_1      <= 10'd0;
            clipped_2      <= 10'd0;
            clipped_3      <= 10'd0;
            sync_sum       <= 12'd0;
            clipped_sum    <= 12'd0;
            sync_sum_valid <= 1'b0;
            warmup         <= 2'd0;
            entry_flagged  <= 1'b0;
        end else begin
            history_1      <= entry_x;
            history_2      <= history_1;
            history_3      <= history_2;
            clipped_1      <= entry_clipped;
            clipped_2      <= clipped_1;
            clipped_3      <= clipped_2;
            sync_sum       <= sync_sum_next;
            clipped_sum    <= clipped_sum_next;
            sync_sum_valid <= (warmup == 2'd3);
            entry_flagged  <= seg_flag;
            if (warmup != 2'd3) begin
                warmup <= warmup + 2'd1;
            end
        end
    end

    // SCORE THRESHOLDS
    // sync_sum holds s(j-3) from entry j on, so the flags settle in the cycle after
    // the entry and are used one cycle later, keeping the T_c adder off the update path.
    reg         score_valid;
    reg         search_pass;        // clipped s >= T_c
    reg         track_pass;         // s >= T_c

    wire [15:0] confirm_threshold;

    // floor(3T / 4) = T/2 + T/4, plus one when both dropped bits are set.
    assign confirm_threshold = {1'b0, sync_threshold[15:1]} + {2'b00, sync_threshold[15:2]}
                             + {15'd0, sync_threshold[1] & sync_threshold[0]};

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_q     <= 1'b0;
            score_valid <= 1'b0;
        end else begin
            entry_q     <= entry_valid;
            score_valid <= entry_q & sync_sum_valid;
        end
    end

    always @(posedge unit_clk) begin
        search_pass <= $signed({{5{clipped_sum[11]}}, clipped_sum}) >= $signed({1'b0, confirm_threshold});
        track_pass  <= $signed({{5{sync_sum[11]}}, sync_sum}) >= $signed({1'b0, confirm_threshold});
    end

    // SEGMENT SYNC TRACKER
    // phase is the offset of the scored index s(j-3) within 832 indices, and
    // ahead_phase runs three offsets ahead of it, at the entry being written. A slot
    // or the lock stores the offset of its expected start.
    reg  [9:0]   phase;
    reg  [9:0]   ahead_phase;
    reg  [9:0]   expected_offset;
    reg  [2:0]   misses;
    reg  [831:0] pass_map;          // oldest in bit 831

    wire [7:0]   slot_match;
    wire [7:0]   slot_free;
    wire [7:0]   slot_final;
    wire [7:0]   slot_take;
    wire [7:0]   first_free;
    wire         search;
    wire         map_in;
    wire         map_seen;
    wire         any_match;
    wire         lock_found;
    wire         at_expected;
    wire         lock_lost;
    wire         phase_last;
    wire         ahead_last;
    wire [11:0]  moved_offset;
    wire [9:0]   moved_offset_wrapped;
    wire         eval_enable;
    wire         map_clk;

    assign search      = score_valid & ~seg_lock;
    assign map_in      = search & search_pass;
    assign map_seen    = pass_map[831];
    assign any_match   = |slot_match;
    assign lock_found  = search & search_pass & (|(slot_match & slot_final));
    assign first_free  = slot_free & (~slot_free + 8'd1);
    assign slot_take   = {8{map_in & map_seen & ~any_match}} & first_free;

    assign at_expected = (phase == expected_offset);
    assign lock_lost   = score_valid & seg_lock & at_expected & ~track_pass & (misses == 3'd7);
    assign phase_last  = (phase == 10'd831);
    assign ahead_last  = (ahead_phase == 10'd831);

    assign seg_flag = entry_valid & seg_lock & (ahead_phase == expected_offset);

    // PASS MAP
    // The map shifts with every index scored while searching, so its last bit is the same
    // offset one segment earlier. It stands still while locked to keep its 832 flops
    // unclocked in the measured workloads, and after a lost lock it holds the passes of
    // the last 832 searched indices.
    clock_gate u_map_gate (
        .clk         (unit_clk),
        .enable      (search),
        .test_enable (gate_force),
        .gated_clk   (map_clk)
    );

    always @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_map <= 832'd0;
        end else begin
            pass_map <= {pass_map[830:0], map_in};
        end
    end

    // CANDIDATE SLOTS
    // A second pass in a row at one offset takes a slot with two hits.
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            reg  [9:0] expected;
            reg  [1:0] hits;                // 0 for a free slot
            wire       slot_clk;
            wire       advance;

            assign slot_free[slot]  = (hits == 2'd0);
            assign slot_match[slot] = ~slot_free[slot] & (expected == phase);
            assign slot_final[slot] = (hits == 2'd3);
            assign advance          = slot_match[slot] & search_pass & ~lock_found;

            clock_gate u_slot_gate (
                .clk         (unit_clk),
                .enable      (slot_take[slot] | (search & slot_match[slot]) | lock_found),
                .test_enable (gate_force),
                .gated_clk   (slot_clk)
            );

            // A matching slot already holds phase, so the offset loads on every edge.
            always @(posedge slot_clk) begin
                expected <= phase;
            end

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    hits <= 2'd0;
                end else if (slot_take[slot]) begin
                    hits <= 2'd2;
                end else if (advance) begin
                    hits <= hits + 2'd1;
                end else begin
                    hits <= 2'd0;
                end
            end
        end
    endgenerate

    // A move of up to 512 either way needs one correction of 832 at most.
    assign moved_offset         = {2'b00, expected_offset} + {{2{move_lag[9]}}, move_lag};
    assign moved_offset_wrapped = moved_offset[11]          ? moved_offset[9:0] + 10'd832 :
                                  (moved_offset >= 12'd832) ? moved_offset[9:0] - 10'd832 :
                                  moved_offset[9:0];

    assign eval_enable = score_valid | move_strobe;

    clock_gate u_eval_gate (
        .clk         (unit_clk),
        .enable      (eval_enable),
        .test_enable (gate_force),
        .gated_clk   (eval_clk)
    );

    always @(posedge eval_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= 10'd0;
            ahead_phase     <= 10'd3;
            expected_offset <= 10'd0;
            seg_lock        <= 1'b0;
            misses          <= 3'd0;
        end else begin
            if (score_valid) begin
                phase       <= phase_last ? 10'd0 : phase + 10'd1;
                ahead_phase <= ahead_last ? 10'd0 : ahead_phase + 10'd1;
            end

            // The eighth miss wraps the count back to zero as the lock drops.
            if (lock_found) begin
                seg_lock <= 1'b1;
            end else if (score_valid & seg_lock & at_expected) begin
                misses <= track_pass ? 3'd0 : misses + 3'd1;
                if (lock_lost) begin
                    seg_lock <= 1'b0;
                end
            end

            if (lock_found) begin
                expected_offset <= phase;
            end else if (move_strobe) begin
                expected_offset <= moved_offset_wrapped;
            end
        end
    end

    // FIELD SYNC CORRELATOR
    // One sum runs from entry i + 4 to i + 514 after each flagged start i. A move or a
    // lost lock drops it, because its start no longer lies on the tracked path.
    reg  [15:0] field_start_index;
    reg         field_active;
    reg  [9:0]  field_count;
    reg  [18:0] field_sum;
    reg  [8:0]  field_pn;
    reg         field_done;

    wire        field_arm;
    wire        field_step;
    wire        field_abort;
    wire [9:0]  field_count_next;
    wire        field_accumulate;
    wire        field_last;
    wire        field_negate;
    wire [18:0] field_addend;
    wire [18:0] field_sum_next;
    wire        field_pn_feedback;
    wire [18:0] field_scaled;
    wire        field_hit;
    wire        field_found;
    wire        field_enable;

    assign field_arm        = entry_q & entry_flagged;
    assign field_step       = entry_q & field_active & ~entry_flagged;
    assign field_abort      = move_strobe | lock_lost;
    assign field_count_next = field_count + 10'd1;
    assign field_accumulate = field_count_next >= 10'd4;
    assign field_last       = (field_count_next == 10'd514);

    assign field_negate      = ~field_pn[0];
    assign field_addend      = {{9{history_1[9]}}, history_1} ^ {19{field_negate}};
    assign field_sum_next    = field_sum + field_addend + {18'd0, field_negate};
    assign field_pn_feedback = field_pn[7] ^ field_pn[6] ^ field_pn[4] ^ field_pn[3] ^ field_pn[1] ^ field_pn[0];

    assign field_scaled = {{4{field_sum[18]}}, field_sum[18:4]};
    assign field_hit    = $signed(field_scaled) >= $signed({3'b000, field_threshold});
    assign field_found  = field_done & field_hit & ~move_strobe;

    assign field_enable = field_arm | field_step | field_done | field_strobe | move_strobe | lock_lost;

    clock_gate u_start_gate (
        .clk         (unit_clk),
        .enable      (seg_flag),
        .test_enable (gate_force),
        .gated_clk   (start_clk)
    );

    clock_gate u_field_gate (
        .clk         (unit_clk),
        .enable      (field_enable),
        .test_enable (gate_force),
        .gated_clk   (field_clk)
    );

    always @(posedge start_clk) begin
        field_start_index <= entry_index;
    end

    always @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_active <= 1'b0;
            field_count  <= 10'd0;
            field_sum    <= 19'd0;
            field_pn     <= PN_SEED;
            field_done   <= 1'b0;
            field_index  <= 16'd0;
            field_strobe <= 1'b0;
            field_seen   <= 1'b0;
        end else begin
            if (field_abort) begin
                field_active <= 1'b0;
                field_done   <= 1'b0;
            end else if (field_arm) begin
                field_active <= 1'b1;
                field_count  <= 10'd0;
                field_sum    <= 19'd0;
                field_pn     <= PN_SEED;
                field_done   <= 1'b0;
            end else if (field_step) begin
                field_count <= field_count_next;
                if (field_accumulate) begin
                    field_sum <= field_sum_next;
                    field_pn  <= {field_pn_feedback, field_pn[8:1]};
                end
                if (field_last) begin
                    field_active <= 1'b0;
                    field_done   <= 1'b1;
                end
            end else begin
                field_done <= 1'b0;
            end

            field_strobe <= field_found;

            if (field_found) begin
                field_index <= field_start_index;
            end else if (move_strobe) begin
                field_index <= field_index + {{6{move_lag[9]}}, move_lag};
            end

            if (field_found) begin
                field_seen <= 1'b1;
            end else if (lock_lost) begin
                field_seen <= 1'b0;
            end
        end
    end

    // PROFILE SEQUENCE
    // A profile waits for entry W + 642, the last one the window needs, then runs 32
    // passes of 16 lags. Each pass reads 263 words (264 when the window starts on an
    // odd entry), accumulates, and unloads its 16 sums into the profile macro.
    reg         profile_waiting;
    reg  [8:0]  read_count;
    reg  [10:0] base_word;
    reg         parity;
    reg         a_valid;
    reg         b_valid;
    reg         b_last;
    reg         unloading;
    reg  [3:0]  unload_count;
    reg  [4:0]  pass;
    reg         mag_valid;
    reg         finishing;
    reg  [2:0]  finish_step;
    reg  [20:0] product;
    reg  [8:0]  data_count;         // sample pipeline
    reg  [15:0] peak_run;           // peak search
    reg         peak_run_negative;
    reg  [15:0] main_run;
    reg         main_run_negative;
    reg         profile_dropped;

    wire        profile_start;
    wire [11:0] window_start;
    wire        wait_done;
    wire        read_last;
    wire        pass_go;
    wire [10:0] next_base_word;
    wire        pass_end;
    wire        finish_done;
    wire        margin_bit;
    wire [20:0] product_next;
    wire        echo_found;
    wire        prof_enable;

    assign profile_start  = field_strobe & eq_running & ~profile_busy;
    assign window_start   = field_index[11:0] - 12'd380;
    assign wait_done      = profile_waiting & entry_valid & (read_count[6:0] == 7'd127);
    assign read_last      = (read_count == {8'd131, parity});
    assign pass_go        = unloading & (unload_count == 4'd10) & (pass != 5'd31);
    assign next_base_word = base_word + 11'd8;
    assign pass_end       = b_valid & b_last;
    assign finish_done    = finishing & (finish_step == 3'd5);

    // (16 + margin) * P(0), most significant multiplier bit first.
    assign margin_bit   = (finish_step == 3'd1) ? reloc_margin[3] :
                          (finish_step == 3'd2) ? reloc_margin[2] :
                          (finish_step == 3'd3) ? reloc_margin[1] :
                          reloc_margin[0];
    assign product_next = {product[19:0], 1'b0} + (margin_bit ? {5'd0, main_run} : 21'd0);
    assign echo_found   = ({1'b0, peak_run, 4'd0} > product) & (peak_run_negative == main_run_negative);

    assign prof_enable = profile_start | (profile_busy & ~profile_waiting)
                       | (profile_waiting & entry_valid) | pre_echo_strobe;

    clock_gate u_prof_gate (
        .clk         (unit_clk),
        .enable      (prof_enable),
        .test_enable (gate_force),
        .gated_clk   (prof_clk)
    );

    always @(posedge prof_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_busy      <= 1'b0;
            profile_waiting   <= 1'b0;
            prof_read_request <= 1'b0;
            prof_read_word    <= 11'd0;
            read_count        <= 9'd0;
            base_word         <= 11'd0;
            parity            <= 1'b0;
            a_valid           <= 1'b0;
            b_valid           <= 1'b0;
            b_last            <= 1'b0;
            unloading         <= 1'b0;
            unload_count      <= 4'd0;
            pass              <= 5'd0;
            mag_valid         <= 1'b0;
            finishing         <= 1'b0;
            finish_step       <= 3'd0;
            product           <= 21'd0;
            pre_echo_strobe   <= 1'b0;
        end else begin
            // read side
            if (profile_start) begin
                profile_busy    <= 1'b1;
                profile_waiting <= 1'b1;
                read_count      <= 9'd0;
                base_word       <= window_start[11:1];
                parity          <= window_start[0];
            end else if (wait_done) begin
                profile_waiting   <= 1'b0;
                prof_read_request <= 1'b1;
                prof_read_word    <= base_word;
                read_count        <= 9'd0;
            end else if (profile_waiting & entry_valid) begin
                read_count <= read_count + 9'd1;
            end else if (prof_read_request & prof_read_grant) begin
                read_count     <= read_count + 9'd1;
                prof_read_word <= prof_read_word + 11'd1;
                if (read_last) begin
                    prof_read_request <= 1'b0;
                end
            end else if (pass_go) begin
                prof_read_request <= 1'b1;
                prof_read_word    <= next_base_word;
                base_word         <= next_base_word;
                read_count        <= 9'd0;
            end

            // data side
            a_valid <= prof_read_ready;
            b_valid <= a_valid;
            b_last  <= a_valid & (data_count == {8'd131, parity});

            if (pass_end) begin
                unloading    <= 1'b1;
                unload_count <= 4'd0;
            end else if (unloading) begin
                unload_count <= unload_count + 4'd1;
                if (unload_count == 4'd15) begin
                    unloading <= 1'b0;
                    pass      <= pass + 5'd1;
                    finishing <= (pass == 5'd31);
                end
            end

            mag_valid <= unloading;

            // pre-echo decision
            if (finishing) begin
                finish_step <= finish_step + 3'd1;
                if (finish_step == 3'd0) begin
                    product <= {5'd0, main_run};
                end else if (!finish_done) begin
                    product <= product_next;
                end
                if (finish_done) begin
                    finishing    <= 1'b0;
                    finish_step  <= 3'd0;
                    profile_busy <= 1'b0;
                end
            end

            pre_echo_strobe <= finish_done & echo_found & ~profile_dropped;
        end
    end

    // SAMPLE PIPELINE AND PN WINDOW
    // Window position k holds the PN symbol of the odd entry for lag k and of the even
    // entry for lag k - 1. Symbols outside b[0..510] are marked invalid and add nothing.
    reg  [9:0]  a_even;
    reg  [9:0]  a_odd;
    reg  [9:0]  b_even;
    reg  [9:0]  b_odd;
    reg  [10:0] b_sum;
    reg  [10:0] b_difference;
    reg  [16:0] window_valid;
    reg  [16:0] window_sign;
    reg         carry_valid;
    reg         carry_sign;
    reg  [8:0]  gen_pn;

    wire        first_valid;
    wire        second_valid;
    wire        new_high_valid;
    wire        new_high_sign;
    wire        new_low_valid;
    wire        new_low_sign;
    wire        gen_feedback_1;
    wire        gen_feedback_2;
    wire        gen_enable;

    clock_gate u_sample_gate (
        .clk         (prof_clk),
        .enable      (prof_read_ready),
        .test_enable (gate_force),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        a_even <= prof_read_data[10] ? prof_read_data[9:0] : 10'd0;
        a_odd  <= prof_read_data[26] ? prof_read_data[25:16] : 10'd0;
    end

    assign first_valid    = ~data_count[8];
    assign second_valid   = ~data_count[8] & (data_count[7:0] != 8'd255);
    assign new_high_valid = parity ? carry_valid : first_valid;
    assign new_high_sign  = parity ? carry_sign : gen_pn[0];
    assign new_low_valid  = parity ? first_valid : second_valid;
    assign new_low_sign   = parity ? gen_pn[0] : gen_pn[1];
    assign gen_feedback_1 = gen_pn[7] ^ gen_pn[6] ^ gen_pn[4] ^ gen_pn[3] ^ gen_pn[1] ^ gen_pn[0];
    assign gen_feedback_2 = gen_pn[8] ^ gen_pn[7] ^ gen_pn[5] ^ gen_pn[4] ^ gen_pn[2] ^ gen_pn[1];

    // The generator restarts at the end of every pass.
    assign gen_enable = a_valid | pass_end;

    clock_gate u_gen_gate (
        .clk         (prof_clk),
        .enable      (gen_enable),
        .test_enable (gate_force),
        .gated_clk   (gen_clk)
    );

    always @(posedge gen_clk) begin
        b_even       <= a_even;
        b_odd        <= a_odd;
        b_sum        <= {a_even[9], a_even} + {a_odd[9], a_odd};
        b_difference <= {a_even[9], a_even} - {a_odd[9], a_odd};
        window_sign  <= {window_sign[14:0], new_high_sign, new_low_sign};
        carry_sign   <= gen_pn[1];
    end

    always @(posedge gen_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 17'd0;
            carry_valid  <= 1'b0;
            gen_pn       <= PN_SEED;
            data_count   <= 9'd0;
        end else if (a_valid) begin
            window_valid <= {window_valid[14:0], new_high_valid, new_low_valid};
            carry_valid  <= second_valid;
            gen_pn       <= {gen_feedback_2, gen_feedback_1, gen_pn[8:2]};
            data_count   <= data_count + 9'd1;
        end else begin
            window_valid <= 17'd0;
            carry_valid  <= 1'b0;
            gen_pn       <= PN_SEED;
            data_count   <= 9'd0;
        end
    end

    // LAG ACCUMULATORS
    wire [18:0] lag_total [0:16];
    wire        acc_enable;

    assign acc_enable     = b_valid | unloading;
    assign lag_total[16]  = 19'd0;

    clock_gate u_acc_gate (
        .clk         (prof_clk),
        .enable      (acc_enable),
        .test_enable (gate_force),
        .gated_clk   (acc_clk)
    );

    genvar lag;
    generate
        for (lag = 0; lag < 16; lag = lag + 1) begin : g_lag
            profile_acc u_acc (
                .clk             (acc_clk),
                .rst_n           (rst_n),
                .unload          (unloading),
                .shift_in        (lag_total[lag + 1]),
                .even_valid      (window_valid[lag + 1]),
                .even_sign       (window_sign[lag + 1]),
                .odd_valid       (window_valid[lag]),
                .odd_sign        (window_sign[lag]),
                .even_sample     (b_even),
                .odd_sample      (b_odd),
                .pair_sum        (b_sum),
                .pair_difference (b_difference),
                .total           (lag_total[lag])
            );
        end
    endgenerate

    // MAGNITUDE AND PEAK
    // |sum| stays below 2^18, so P = |sum| >>> 2 fits 16 bits and never clamps.
    reg  [15:0] mag_q;
    reg         mag_negative;
    reg  [8:0]  mag_address;
    reg  [8:0]  peak_address;

    wire [18:0] unload_total;
    wire        unload_negative;
    wire [15:0] unload_magnitude;
    wire        pre_range;
    wire        peak_enable;
    wire        main_enable;

    assign unload_total    = lag_total[0];
    assign unload_negative = unload_total[18];

    // For a negative sum, floor(-v / 4) = ~(v >>> 2) + 1 exactly when v[1:0] is zero.
    assign unload_magnitude = (unload_total[17:2] ^ {16{unload_negative}})
                            + {15'd0, unload_negative & (unload_total[1:0] == 2'd0)};

    clock_gate u_mag_gate (
        .clk         (prof_clk),
        .enable      (unloading),
        .test_enable (gate_force),
        .gated_clk   (mag_clk)
    );

    always @(posedge mag_clk) begin
        mag_q        <= unload_magnitude;
        mag_negative <= unload_negative;
        mag_address  <= {pass, unload_count};
    end

    // Lags -384 to -1 are addresses 0 to 383, and lag 0 is address 384.
    assign pre_range   = ~(mag_address[8] & mag_address[7]);
    assign peak_enable = profile_start | (mag_valid & pre_range & (mag_q > peak_run));
    assign main_enable = mag_valid & (mag_address == 9'd384);

    clock_gate u_peak_gate (
        .clk         (prof_clk),
        .enable      (peak_enable),
        .test_enable (gate_force),
        .gated_clk   (peak_clk)
    );

    clock_gate u_main_gate (
        .clk         (prof_clk),
        .enable      (main_enable),
        .test_enable (gate_force),
        .gated_clk   (main_clk)
    );

    clock_gate u_result_gate (
        .clk         (prof_clk),
        .enable      (finish_done & ~profile_dropped),
        .test_enable (gate_force),
        .gated_clk   (result_clk)
    );

    always @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_run          <= 16'd0;
            peak_run_negative <= 1'b0;
            peak_address      <= 9'd0;
        end else if (profile_start) begin
            peak_run          <= 16'd0;
            peak_run_negative <= 1'b0;
            peak_address      <= 9'd0;
        end else begin
            peak_run          <= mag_q;
            peak_run_negative <= mag_negative;
            peak_address      <= mag_address;
        end
    end

    always @(posedge main_clk or negedge rst_n) begin
        if (!rst_n) begin
            main_run          <= 16'd0;
            main_run_negative <= 1'b0;
        end else begin
            main_run          <= mag_q;
            main_run_negative <= mag_negative;
        end
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_lag       <= 10'd0;
            peak_magnitude <= 16'd0;
            main_magnitude <= 16'd0;
            peak_negative  <= 1'b0;
            pre_echo       <= 1'b0;
        end else begin
            peak_lag       <= {1'b0, peak_address} + 10'd640;
            peak_magnitude <= peak_run;
            main_magnitude <= main_run;
            peak_negative  <= peak_run_negative;
            pre_echo       <= echo_found;
        end
    end

    // DROPPED PROFILE
    // A move or move back while a profile runs changes the path its lags are measured from,
    // so that profile ends without results or a flag.
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_dropped <= 1'b0;
        end else if (profile_start) begin
            profile_dropped <= move_strobe;
        end else if (move_strobe & profile_busy) begin
            profile_dropped <= 1'b1;
        end
    end

    // PROFILE MACRO
    // Profile writes come first. An SPI read that meets one waits for the first free
    // cycle, at most the 16 writes of one unload.
    reg spi_pending;
    reg read_stage_1;
    reg read_stage_2;
    reg mem_tail_1;
    reg mem_tail_2;

    wire spi_want;
    wire spi_issue;
    wire mem_access;
    wire mem_enable;
    wire mem_rst_n;

    assign spi_want   = profile_read_request | spi_pending;
    assign spi_issue  = spi_want & ~mag_valid;
    assign mem_access = mag_valid | spi_issue;
    assign mem_enable = mem_access | mem_tail_1 | mem_tail_2 | bist_active;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_pending        <= 1'b0;
            read_stage_1       <= 1'b0;
            read_stage_2       <= 1'b0;
            profile_read_ready <= 1'b0;
            mem_tail_1         <= 1'b0;
            mem_tail_2         <= 1'b0;
        end else begin
            spi_pending        <= spi_want & mag_valid;
            read_stage_1       <= spi_issue;
            read_stage_2       <= read_stage_1;
            profile_read_ready <= read_stage_2;
            mem_tail_1         <= mem_access;
            mem_tail_2         <= mem_tail_1;
        end
    end

    clock_gate u_mem_gate (
        .clk         (unit_clk),
        .enable      (mem_enable),
        .test_enable (gate_force),
        .gated_clk   (mem_clk)
    );

    // The datapath reset is held for the whole BIST run, so the wrapper is released to let BIST reach the macro.
    assign mem_rst_n = rst_n | (bist_active & ~test_mode);

    sram_wrapper #(
        .WIDTH (16)
    ) u_profile_mem (
        .clk             (mem_clk),
        .rst_n           (mem_rst_n),
        .enable          (mem_access),
        .write           (mag_valid),
        .address         (mag_valid ? mag_address : profile_read_address),
        .write_data      (mag_q),
        .write_mask      (16'hffff),
        .read_data       (profile_read_data),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail)
    );

    // UNIT GATE
    wire unit_enable;

    assign unit_enable = entry_valid | entry_q | score_valid | move_strobe | field_done | field_strobe
                       | (profile_busy & ~profile_waiting) | pre_echo_strobe
                       | profile_read_request | spi_pending | read_stage_1 | read_stage_2
                       | profile_read_ready | mem_tail_1 | mem_tail_2 | bist_active;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (gate_force),
        .gated_clk   (unit_clk)
    );

endmodule
