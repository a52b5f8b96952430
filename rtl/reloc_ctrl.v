// Main-tap relocation: coefficient save, timed move, convergence watch and restore.
module reloc_ctrl #(
    parameter DFE_LANES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // REQUESTS
    input  wire        auto_relocate,
    input  wire        pre_echo_strobe,
    input  wire [9:0]  peak_lag,
    input  wire [15:0] peak_magnitude,
    input  wire [15:0] main_magnitude,
    input  wire        peak_negative,
    input  wire [DFE_LANES-1:0] dfe_lanes,
    input  wire        reloc_request,
    input  wire [9:0]  reloc_request_lag,
    input  wire [15:0] conv_threshold,

    // EQUALIZER STATE
    input  wire        eq_running,
    input  wire [10:0] read_delay,
    input  wire [15:0] read_index,
    input  wire [15:0] field_index,
    input  wire        field_strobe,
    input  wire        error_strobe,
    input  wire [11:0] symbol_error,
    input  wire        error_valid,
    input  wire        segment_end,
    input  wire        segment_start,

    // MOVE AND COEFFICIENT BUS
    output wire        move_strobe,
    output reg  [9:0]  move_lag,
    output reg         lms_hold,
    output reg         coef_reset,
    output reg  [15:0] setting_centre,
    output reg  [15:0] setting_feedback,
    output reg  [4:0]  setting_lane,
    output reg  [3:0]  setting_tap,
    output reg  [4:0]  coef_lane,
    output reg  [3:0]  coef_tap,
    output reg         coef_write,
    output wire [15:0] coef_write_data,
    input  wire [15:0] coef_read_data,
    input  wire        centre_pending,

    // STATUS
    output reg         reloc_busy,
    output reg         reloc_refused,
    output reg         reloc_restored,
    output reg         reloc_done,
    output reg  [15:0] segment_error,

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

    localparam [4:0] LAST_LANE = DFE_LANES + 5;
    localparam [9:0] REACH_LAG = 10'd0 - 10'd11 * DFE_LANES;    // furthest pre-echo whose old path the built feedback taps reach

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] SAVE        = 4'd1;
    localparam [3:0] FIELD_WAIT  = 4'd2;
    localparam [3:0] ARMED       = 4'd3;
    localparam [3:0] MOVE        = 4'd4;
    localparam [3:0] WATCH_START = 4'd5;
    localparam [3:0] WATCH       = 4'd6;
    localparam [3:0] RESTORE     = 4'd7;
    localparam [3:0] MOVE_BACK   = 4'd8;
    localparam [3:0] BACK_ARMED  = 4'd9;

    // CLOCKS
    wire unit_clk;
    wire lag_clk;
    wire target_clk;
    wire copy_clk;
    wire watch_clk;
    wire mem_clk;
    wire setting_clk;

    reg  [3:0] state;

    // LOSS OF LOCK
    // Once the equalizer has run, only a loss of lock stops it. From ARMED on a relocation
    // exists only while it runs, while a request taken before the lock may wait in SAVE and
    // FIELD_WAIT, so those two states end on the falling edge alone.
    reg  eq_was_running;
    wire lock_lost;
    wire on_lock;
    wire lock_cut;

    assign lock_lost = eq_was_running & ~eq_running;
    assign on_lock   = (state != IDLE) & (state != SAVE) & (state != FIELD_WAIT);
    assign lock_cut  = lock_lost | (on_lock & ~eq_running);

    // REQUEST CHECK
    reg  [9:0]  lag;

    wire        auto_request;
    wire        request_any;
    wire [9:0]  request_lag;
    wire [11:0] new_delay;
    wire        lag_in_range;
    wire        delay_in_range;
    wire        accept;

    assign request_any = reloc_request | auto_request;
    assign request_lag = reloc_request ? reloc_request_lag : peak_lag;
    assign new_delay   = {1'b0, read_delay} - {{2{request_lag[9]}}, request_lag};

    assign lag_in_range = (request_lag != 10'd0)
                        & ($signed(request_lag) >= -10'sd384)
                        & ($signed(request_lag) <= 10'sd384);

    // D - L below zero wraps above 2,047, so both limits are unsigned compares.
    assign delay_in_range = (new_delay >= 12'd100) & (new_delay <= 12'd1850);
    assign accept         = request_any & ~reloc_busy & lag_in_range & delay_in_range;

    // AUTOMATIC REQUEST FILTER
    reg         lag_blocked;
    reg  [9:0]  blocked_lag;

    wire        block_set;
    wire        block_clear;
    wire        block_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  peak_address;      // the lane alone is needed
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  peak_lane;
    wire [31:0] enabled_lanes;
    wire        peak_in_reach;
    wire        peak_blocked;

    // The old main path can only be cancelled by a feedback tap of an enabled lane.
    assign peak_address  = feedback_address(~peak_lag[7:0]);
    assign peak_lane     = peak_address[8:4] - 5'd6;
    assign enabled_lanes = {{(32 - DFE_LANES){1'b0}}, dfe_lanes};
    assign peak_in_reach = ($signed(peak_lag) >= $signed(REACH_LAG)) & enabled_lanes[peak_lane];
    assign peak_blocked  = lag_blocked & (peak_lag == blocked_lag);
    assign auto_request  = pre_echo_strobe & auto_relocate & peak_in_reach & ~peak_blocked;

    assign block_set   = (state == MOVE_BACK) & eq_running;
    assign block_clear = (pre_echo_strobe & ~peak_blocked) | ~eq_running;

    clock_gate u_block_gate (
        .clk         (unit_clk),
        .enable      (block_set | (lag_blocked & block_clear)),
        .test_enable (gate_force),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_blocked <= 1'b0;
            blocked_lag <= 10'd0;
        end else if (block_set) begin
            lag_blocked <= 1'b1;
            blocked_lag <= lag;
        end else begin
            lag_blocked <= 1'b0;
        end
    end

    clock_gate u_lag_gate (
        .clk         (unit_clk),
        .enable      (accept),
        .test_enable (gate_force),
        .gated_clk   (lag_clk)
    );

    always @(posedge lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= 10'd0;
        end else begin
            lag <= request_lag;
        end
    end

    // MOVE SETTING
    // A move onto the last profile's peak within the enabled feedback taps starts from two restoring
    // divisions by P(peak) during the save: 16,384 * 40,880 / P(peak) for the centre tap, then
    // 16,384 * P(0) / P(peak) for the feedback tap at -L. Both saturate at 32,767, and both
    // change sign for a peak of negative sum. The profile's results are taken at the accept, since a
    // profile that ends during the divisions would otherwise give the two taps different profiles.
    localparam [14:0] PATH_HIGH = 15'd20440;    // 16,384 * 40,880 >> 15, whose low 15 bits are zero

    reg  [1:0]  divide_phase;      // 0 idle, 1 centre tap, 2 feedback tap
    reg  [3:0]  divide_step;
    reg  [15:0] remainder;
    reg  [13:0] quotient;
    reg  [15:0] move_peak;         // P(peak), P(0) and sign as the request found them
    reg  [15:0] move_main;
    reg         move_negative;

    wire        profile_move;
    wire [7:0]  feedback_index;    // -L - 1, the tap's place among the feedback taps
    wire [16:0] shifted;
    wire        shifted_fits;
    wire        divide_last;
    wire [14:0] quotient_out;
    wire        setting_enable;

    assign profile_move   = (request_lag == peak_lag) & peak_in_reach;
    assign feedback_index = ~request_lag[7:0];
    assign shifted        = {remainder, (divide_phase == 2'd2) & (divide_step == 4'd1) & move_main[0]};
    assign shifted_fits   = (shifted >= {1'b0, move_peak});
    assign divide_last    = (divide_step == 4'd15) | ((divide_step == 4'd0) & (remainder >= move_peak));
    assign quotient_out   = (divide_step == 4'd0) ? 15'h7fff : {quotient[13:0], shifted_fits};
    assign setting_enable = accept | (divide_phase != 2'd0);

    // DFE lane l holds the feedback taps 11 l + 1 to 11 l + 11.
    function [8:0] feedback_address;
        input [7:0] index;
        reg   [4:0] lane;
        reg   [7:0] first;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [7:0] rest;        // below 11
        /* verilator lint_on UNUSEDSIGNAL */
        integer     count;
        begin
            lane  = 5'd6;
            first = 8'd0;
            rest  = index;
            for (count = 1; count < DFE_LANES; count = count + 1) begin
                first = first + 8'd11;
                if (index >= first) begin
                    lane = lane + 5'd1;
                    rest = index - first;
                end
            end
            feedback_address = {lane, rest[3:0]};
        end
    endfunction

    clock_gate u_setting_gate (
        .clk         (unit_clk),
        .enable      (setting_enable),
        .test_enable (gate_force),
        .gated_clk   (setting_clk)
    );

    always @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_phase     <= 2'd0;
            divide_step      <= 4'd0;
            remainder        <= 16'd0;
            quotient         <= 14'd0;
            move_peak        <= 16'd0;
            move_main        <= 16'd0;
            move_negative    <= 1'b0;
            setting_centre   <= 16'h4000;
            setting_feedback <= 16'd0;
            setting_lane     <= 5'd0;
            setting_tap      <= 4'd0;
        end else if (accept) begin
            divide_phase     <= profile_move ? 2'd1 : 2'd0;
            divide_step      <= 4'd0;
            remainder        <= {1'b0, PATH_HIGH};
            move_peak        <= peak_magnitude;
            move_main        <= main_magnitude;
            move_negative    <= peak_negative;
            setting_centre   <= 16'h4000;
            setting_feedback <= 16'd0;
            {setting_lane, setting_tap} <= feedback_address(feedback_index);
        end else if (divide_phase != 2'd0) begin
            divide_step <= divide_last ? 4'd0 : divide_step + 4'd1;
            quotient    <= quotient_out[13:0];
            if (divide_step != 4'd0) begin
                remainder <= shifted_fits ? shifted[15:0] - move_peak : shifted[15:0];
            end
            if (divide_last) begin
                divide_phase <= (divide_phase == 2'd1) ? 2'd2 : 2'd0;
                remainder    <= {1'b0, move_main[15:1]};
                if (divide_phase == 2'd1) begin
                    setting_centre <= move_negative ? 16'd0 - {1'b0, quotient_out} : {1'b0, quotient_out};
                end else begin
                    setting_feedback <= move_negative ? {1'b0, quotient_out} : 16'd0 - {1'b0, quotient_out};
                end
            end
        end
    end

    // MOVE TIMING
    // The move comes when the read index reaches W - 64, so that after the jump by L
    // it stands at W + L - 64 and the centre meets the moved field sync 96 symbols later.
    // Below D = 600 the field sync is found too late for that, and the move comes one
    // segment later. The index steps by one while the equalizer runs, and a loss of lock
    // ends the relocation, so the target is always reached on the index itself.
    reg  [15:0] target;
    wire        back_target_load;

    wire        target_load;
    wire        field_move;
    wire [15:0] before_field;      // W - 64
    wire [15:0] next_segment;      // W + 768
    wire [15:0] move_point;
    wire        target_reached;

    assign target_load     = ((state == FIELD_WAIT) & field_strobe & eq_running) | back_target_load;
    assign field_move      = (read_delay >= 11'd600);
    assign before_field    = {field_index[15:6] - 10'd1, field_index[5:0]};
    assign next_segment    = {field_index[15:8] + 8'd3, field_index[7:0]};
    assign move_point      = field_move ? before_field : next_segment;
    assign target_reached  = (read_index - target) < 16'h8000;

    // A segment end of the watch also sets the move-back point: the read index one symbol on,
    // so that the move back falls on a fixed entry whatever the length of the square-and-compare.
    assign back_target_load = (state == WATCH) & segment_end;

    clock_gate u_target_gate (
        .clk         (unit_clk),
        .enable      (target_load),
        .test_enable (gate_force),
        .gated_clk   (target_clk)
    );

    always @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 16'd0;
        end else begin
            target <= back_target_load ? read_index + 16'd1 : move_point;
        end
    end

    // COEFFICIENT COPY
    // Save: address on the coefficient bus, data two cycles later into the save macro.
    // Restore: macro read, data three cycles later onto the coefficient bus.
    // A request taken just after a loss of lock waits for that loss's centre-tap write, so that
    // the save holds the centre-tap setting and not a mix of it with the trained set.
    reg  [4:0] sequence_lane;
    reg  [3:0] sequence_tap;
    reg        sequence_done;
    reg        address_live;
    reg  [8:0] stage_1_address;
    reg        stage_1_valid;
    reg  [8:0] stage_2_address;
    reg        stage_2_valid;

    wire       saving;
    wire       restoring;
    wire       sequence_last;
    wire       copy_enable;
    wire       copy_end;
    wire       copy_cut;

    assign saving        = (state == SAVE) & ~centre_pending;
    assign restoring     = (state == RESTORE);
    assign sequence_last = (sequence_lane == LAST_LANE) & (sequence_tap == 4'd10);
    assign copy_enable   = saving | restoring;
    assign copy_end      = sequence_done & ~address_live & ~stage_1_valid & ~stage_2_valid & ~coef_write;
    assign copy_cut      = copy_enable & lock_cut;

    clock_gate u_copy_gate (
        .clk         (unit_clk),
        .enable      (copy_enable),
        .test_enable (gate_force),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_lane   <= 5'd0;
            sequence_tap    <= 4'd0;
            sequence_done   <= 1'b0;
            address_live    <= 1'b0;
            stage_1_address <= 9'd0;
            stage_1_valid   <= 1'b0;
            stage_2_address <= 9'd0;
            stage_2_valid   <= 1'b0;
            coef_lane       <= 5'd0;
            coef_tap        <= 4'd0;
            coef_write      <= 1'b0;
        end else if (copy_cut) begin
            sequence_lane <= 5'd0;
            sequence_tap  <= 4'd0;
            sequence_done <= 1'b0;
            address_live  <= 1'b0;
            stage_1_valid <= 1'b0;
            stage_2_valid <= 1'b0;
            coef_write    <= 1'b0;
        end else begin
            if (copy_end) begin
                sequence_done <= 1'b0;
            end else if (!sequence_done) begin
                if (sequence_last) begin
                    sequence_lane <= 5'd0;
                    sequence_tap  <= 4'd0;
                    sequence_done <= 1'b1;
                end else if (sequence_tap == 4'd10) begin
                    sequence_lane <= sequence_lane + 5'd1;
                    sequence_tap  <= 4'd0;
                end else begin
                    sequence_tap <= sequence_tap + 4'd1;
                end
            end

            address_live    <= saving & ~sequence_done;
            stage_1_valid   <= saving ? address_live : ~sequence_done;
            stage_1_address <= saving ? {coef_lane, coef_tap} : {sequence_lane, sequence_tap};
            stage_2_valid   <= stage_1_valid;
            stage_2_address <= stage_1_address;
            coef_write      <= restoring & stage_2_valid;

            if (saving & ~sequence_done) begin
                coef_lane <= sequence_lane;
                coef_tap  <= sequence_tap;
            end else if (restoring & stage_2_valid) begin
                coef_lane <= stage_2_address[8:4];
                coef_tap  <= stage_2_address[3:0];
            end
        end
    end

    // CONVERGENCE WATCH
    // e^2 takes six cycles of two shift-add steps, well inside the 11 cycles of a
    // symbol. A segment of 832 squares below 2^22 stays under 2^32, so the sum needs
    // no saturation.
    reg  [11:0] multiplicand;
    reg  [11:0] product_high;
    reg  [11:0] product_low;
    reg  [2:0]  multiply_step;
    reg         segment_closing;
    reg  [31:0] error_sum;
    reg  [2:0]  segment_count;
    reg         judge;

    wire        watch_load;
    wire        watch_first;
    wire [11:0] error_magnitude;
    wire [12:0] step_one;
    wire [11:0] high_one;
    wire [11:0] low_one;
    wire [12:0] step_two;
    wire [31:0] error_total;
    wire        watch_enable;
    wire        watch_cut;
    wire        converged;

    // A loss drops the squares in flight, so that no segment ends after the watch.
    assign watch_cut       = ((state == WATCH_START) | (state == WATCH)) & ~eq_running;
    assign watch_first     = (state == WATCH_START) & segment_start;
    assign watch_load      = error_strobe & (watch_first | (state == WATCH));
    assign error_magnitude = ~error_valid     ? 12'd0 :
                             symbol_error[11] ? 12'd0 - symbol_error :
                             symbol_error;

    assign step_one = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 13'd0);
    assign high_one = step_one[12:1];
    assign low_one  = {step_one[0], product_low[11:1]};
    assign step_two = {1'b0, high_one} + (low_one[0] ? {1'b0, multiplicand} : 13'd0);

    assign error_total  = error_sum + {8'd0, product_high, product_low};
    assign watch_enable = watch_load | (multiply_step != 3'd0) | judge | watch_cut;
    assign converged    = segment_error < conv_threshold;

    clock_gate u_watch_gate (
        .clk         (unit_clk),
        .enable      (watch_enable),
        .test_enable (gate_force),
        .gated_clk   (watch_clk)
    );

    always @(posedge watch_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplicand    <= 12'd0;
            product_high    <= 12'd0;
            product_low     <= 12'd0;
            multiply_step   <= 3'd0;
            segment_closing <= 1'b0;
            error_sum       <= 32'd0;
            segment_count   <= 3'd0;
            judge           <= 1'b0;
            segment_error   <= 16'd0;
        end else if (watch_cut) begin
            multiply_step   <= 3'd0;
            segment_closing <= 1'b0;
            judge           <= 1'b0;
        end else begin
            if (watch_load) begin
                multiplicand    <= error_magnitude;
                product_high    <= 12'd0;
                product_low     <= error_magnitude;
                multiply_step   <= 3'd1;
                segment_closing <= segment_end;
            end else if (multiply_step == 3'd7) begin
                multiply_step <= 3'd0;
            end else if (multiply_step != 3'd0) begin
                product_high  <= step_two[12:1];
                product_low   <= {step_two[0], low_one[11:1]};
                multiply_step <= multiply_step + 3'd1;
            end

            if (watch_load & watch_first) begin
                error_sum     <= 32'd0;
                segment_count <= 3'd0;
            end else if (multiply_step == 3'd7) begin
                if (segment_closing) begin
                    error_sum     <= 32'd0;
                    segment_error <= error_total[31:16];
                end else begin
                    error_sum <= error_total;
                end
            end

            judge <= (multiply_step == 3'd7) & segment_closing;

            if (judge) begin
                segment_count <= segment_count + 3'd1;
            end
        end
    end

    // SAVE MACRO
    reg mem_tail_1;
    reg mem_tail_2;

    wire mem_write;
    wire mem_read;
    wire mem_access;
    wire mem_enable;
    wire mem_rst_n;

    assign mem_write  = saving & stage_2_valid;
    assign mem_read   = restoring & ~sequence_done;
    assign mem_access = mem_write | mem_read;
    assign mem_enable = mem_access | mem_tail_1 | mem_tail_2 | bist_active;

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
    ) u_save_mem (
        .clk             (mem_clk),
        .rst_n           (mem_rst_n),
        .enable          (mem_access),
        .write           (mem_write),
        .address         (saving ? stage_2_address : {sequence_lane, sequence_tap}),
        .write_data      (coef_read_data),
        .write_mask      (16'hffff),
        .read_data       (coef_write_data),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail)
    );

    // CONTROL
    wire unit_enable;

    assign unit_enable = reloc_busy | request_any | bist_active | (lag_blocked & block_clear);

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (gate_force),
        .gated_clk   (unit_clk)
    );

    // A move or move back comes out only while the equalizer runs, so that none falls on
    // the symbol of the entry that decides a loss of lock.
    reg move_pulse;

    assign move_strobe = move_pulse & eq_running;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            eq_was_running <= 1'b0;
            reloc_busy     <= 1'b0;
            reloc_refused  <= 1'b0;
            reloc_restored <= 1'b0;
            reloc_done     <= 1'b0;
            lms_hold       <= 1'b0;
            move_pulse     <= 1'b0;
            move_lag       <= 10'd0;
            coef_reset     <= 1'b0;
            mem_tail_1     <= 1'b0;
            mem_tail_2     <= 1'b0;
        end else begin
            mem_tail_1 <= mem_access;
            mem_tail_2 <= mem_tail_1;

            eq_was_running <= eq_running;

            // Every request clears the last outcome, and only an accepted one starts work.
            if (request_any) begin
                reloc_refused  <= ~accept;
                reloc_restored <= 1'b0;
                reloc_done     <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (accept) begin
                        state      <= SAVE;
                        reloc_busy <= 1'b1;
                        lms_hold   <= 1'b1;
                    end
                end

                SAVE: begin
                    if (copy_end) begin
                        state    <= FIELD_WAIT;
                        lms_hold <= 1'b0;
                    end
                end

                FIELD_WAIT: begin
                    if (target_load) begin
                        state <= ARMED;
                    end
                end

                ARMED: begin
                    if (eq_running & target_reached) begin
                        state       <= MOVE;
                        move_pulse  <= 1'b1;
                        move_lag    <= lag;
                        coef_reset  <= 1'b1;
                    end
                end

                MOVE: begin
                    state       <= WATCH_START;
                    move_pulse  <= 1'b0;
                    coef_reset  <= 1'b0;
                end

                WATCH_START: begin
                    if (watch_load) begin
                        state <= WATCH;
                    end
                end

                WATCH: begin
                    if (judge & converged) begin
                        state      <= IDLE;
                        reloc_busy <= 1'b0;
                        reloc_done <= 1'b1;
                    end else if (judge & (segment_count == 3'd7)) begin
                        state <= BACK_ARMED;
                    end
                end

                BACK_ARMED: begin
                    if (target_reached) begin
                        state       <= MOVE_BACK;
                        lms_hold    <= 1'b1;
                        move_pulse  <= 1'b1;
                        move_lag    <= 10'd0 - lag;
                    end
                end

                // The move back comes first, at the segment end, so that it falls on a fixed entry
                // whatever the length of the copy.
                MOVE_BACK: begin
                    state       <= RESTORE;
                    move_pulse  <= 1'b0;
                end

                RESTORE: begin
                    if (copy_end) begin
                        state          <= IDLE;
                        lms_hold       <= 1'b0;
                        reloc_busy     <= 1'b0;
                        reloc_restored <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            // A loss of lock ends the relocation at the step it has reached and sets no
            // outcome. A segment judged in the same cycle still counts.
            if (reloc_busy & lock_cut & ~(judge & (state == WATCH) & (converged | (segment_count == 3'd7)))) begin
                state      <= IDLE;
                reloc_busy <= 1'b0;
                lms_hold   <= 1'b0;
                move_pulse <= 1'b0;
                coef_reset <= 1'b0;
            end
        end
    end

endmodule
