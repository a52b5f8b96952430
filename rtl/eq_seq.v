// Symbol sequencer: starts symbols, reads the input buffer, keeps the field position and steps the lanes.
module eq_seq #(
    parameter DFE_LANES = 12
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_mode,

    // ENTRIES AND TRACKER
    input  wire                      entry_valid,
    input  wire [15:0]               entry_index,
    input  wire                      seg_lock,
    input  wire [15:0]               field_index,
    input  wire                      field_strobe,
    output wire                      eq_running,
    output wire                      aligned,

    // INPUT BUFFER
    output wire                      eq_read_request,
    output wire [11:0]               eq_read_index,
    input  wire [11:0]               eq_read_data,
    input  wire                      eq_read_ready,

    // SETTINGS
    input  wire                      adapt,
    input  wire                      dd_enable,
    input  wire [5:0]                ffe_lanes,
    input  wire [DFE_LANES-1:0]      dfe_lanes,

    // RELOCATION
    input  wire                      move_strobe,
    input  wire [9:0]                move_lag,
    input  wire                      lms_hold,
    input  wire                      coef_reset,
    input  wire [15:0]               setting_centre,
    input  wire [15:0]               setting_feedback,
    input  wire [4:0]                setting_lane,
    input  wire [3:0]                setting_tap,
    input  wire [4:0]                coef_lane,
    input  wire [3:0]                coef_tap,
    input  wire                      coef_write,
    input  wire [15:0]               coef_write_data,
    output reg  [15:0]               coef_read_data,
    output wire                      centre_pending,
    output wire [10:0]               read_delay,
    output reg  [15:0]               read_index,

    // DECISION AND ERROR
    output wire                      symbol_strobe,
    output reg  [15:0]               dec_index,
    output reg                       centre_valid,
    output reg                       field_sync,
    output reg                       seg_sync,
    output reg                       segment_end,
    output reg                       segment_start,

    // COMBINER
    output wire                      group_load,
    output wire                      pair_load,
    output wire                      total_load,
    output wire                      slicer_load,
    output wire                      broadcast_load,
    output wire                      ffe_error_load,
    output wire                      dfe_error_load,
    output wire                      reference_load,
    output reg                       known,
    output reg                       known_negative,
    output reg                       adapt_allowed,
    input  wire                      broadcast_adapt,

    // LANES
    output wire                      ffe_clock_enable,
    output wire                      dfe_clock_enable,
    output reg                       lane_busy,
    output wire                      accumulate_first,
    output wire                      sum_load,
    output wire [5:0]                ffe_segment_enable,
    output wire [DFE_LANES-1:0]      dfe_segment_enable,
    output reg  [9:0]                sample,
    output wire                      ffe_history_shift,
    output wire                      ffe_regressor_far,
    output wire                      ffe_regressor_near,
    output reg  [3:0]                ffe_tap,
    output wire [3:0]                ffe_write_tap,
    output reg                       ffe_lms_write,
    output wire                      dfe_history_shift,
    output wire                      dfe_regressor_far,
    output wire                      dfe_regressor_near,
    output reg  [3:0]                dfe_tap,
    output reg  [3:0]                dfe_position,
    output reg  [3:0]                dfe_write_tap,
    output reg                       dfe_lms_write,
    output reg                       ffe_centre_write,
    output reg                       dfe_centre_write,
    output wire [15:0]               centre_value,

    // COEFFICIENT ACCESS
    output reg  [4:0]                access_lane,
    output reg  [3:0]                access_tap,
    output reg                       access_write,
    output reg  [15:0]               access_data,
    input  wire [6*16-1:0]           ffe_read_data,
    input  wire [DFE_LANES*16-1:0]   dfe_read_data
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam [8:0] PN_START = 9'h080;    // b[0..8] = 0 0 0 0 0 0 0 1 0, b[0] in bit 0

    // SYMBOL SCHEDULE
    // A token enters at position 1 in the cycle after a start and moves one position a cycle, so
    // symbol_token[k] is set k cycles after the start of its symbol.
    reg [24:1] symbol_token;
    wire       slot_free;

    assign slot_free = ~(|symbol_token[10:1]);

    assign eq_read_request    = symbol_token[1];
    assign ffe_error_load     = symbol_token[4];
    assign ffe_regressor_far  = symbol_token[4];
    assign ffe_history_shift  = symbol_token[5];
    assign ffe_regressor_near = symbol_token[5];
    assign dfe_error_load     = symbol_token[5];
    assign dfe_regressor_far  = symbol_token[5];
    assign dfe_regressor_near = symbol_token[6];
    assign accumulate_first   = symbol_token[8];
    assign broadcast_load     = symbol_token[13];
    assign reference_load     = symbol_token[14];
    assign dfe_history_shift  = symbol_token[15];
    assign sum_load           = symbol_token[19];
    assign group_load         = symbol_token[20];
    assign pair_load          = symbol_token[21];
    assign total_load         = symbol_token[22];
    assign slicer_load        = symbol_token[23];
    assign symbol_strobe      = symbol_token[24];

    // UNIT GATES
    reg  filled;
    reg  was_running;
    wire centre_request;
    reg  move_request;      // the pending centre-tap writes take the move setting
    reg  centre_move;
    wire move_write;
    reg  field_pending;     // the latest field-sync index is not used up yet
    wire field_match_late;
    reg  aligned_state;
    reg  [10:0] delay;
    reg  hold_state;
    wire lock_lost;
    wire unit_clk;
    wire fill_clk;
    wire delay_clk;
    wire access_clk;

    assign eq_running = seg_lock & filled;
    assign lock_lost  = was_running & ~eq_running;
    assign aligned    = aligned_state;
    assign read_delay = delay;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (eq_running | was_running | centre_request | ffe_centre_write | dfe_centre_write | coef_reset | field_strobe | (|symbol_token)),
        .test_enable (gate_force),
        .gated_clk   (unit_clk)
    );

    clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (entry_valid & ~filled),
        .test_enable (gate_force),
        .gated_clk   (fill_clk)
    );

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (move_strobe),
        .test_enable (gate_force),
        .gated_clk   (delay_clk)
    );

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (lms_hold | hold_state | move_write | access_write),
        .test_enable (gate_force),
        .gated_clk   (access_clk)
    );

    // READ DELAY AND FILL LEVEL
    always @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 11'd1000;
        end else begin
            delay <= delay - {move_lag[9], move_lag};
        end
    end

    // The equalizer runs once D + 64 entries have arrived, that is after the entry of index D + 63.
    always @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 1'b0;
        end else begin
            filled <= (entry_index >= {5'd0, delay} + 16'd63);
        end
    end

    // START OF A SYMBOL
    // The centre-tap setting replaces the LMS updates of the last symbol that started before the
    // request. Each filter takes it at once in the cycle of that symbol's last coefficient read, and
    // its last LMS write is dropped. A symbol may start right behind it and still reads the setting,
    // so a request never delays a start.
    reg  [1:0] pending;
    reg        ffe_centre_request;
    reg        dfe_centre_request;
    reg        after_request;      // a symbol has started since the centre-tap request
    wire       arrival;
    wire       start_symbol;
    wire       ffe_centre_due;
    wire       dfe_centre_due;

    assign arrival        = entry_valid & eq_running;
    assign start_symbol   = eq_running & (pending != 2'd0) & slot_free;
    assign ffe_centre_due = ffe_centre_request & ~(|symbol_token[14:12]) & (after_request | ~(|symbol_token[11:1]));
    assign dfe_centre_due = dfe_centre_request & ~(|symbol_token[15:12]) & (after_request | ~(|symbol_token[11:1]));
    assign centre_request = ffe_centre_request | dfe_centre_request;
    assign centre_pending = centre_request;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_token       <= 24'd0;
            pending            <= 2'd0;
            after_request      <= 1'b0;
            ffe_centre_write   <= 1'b0;
            dfe_centre_write   <= 1'b0;
            was_running        <= 1'b0;
            ffe_centre_request <= 1'b0;
            dfe_centre_request <= 1'b0;
            move_request       <= 1'b0;
            centre_move        <= 1'b0;
            field_pending      <= 1'b0;
        end else begin
            symbol_token <= {symbol_token[23:1], start_symbol};

            if (!eq_running) begin
                pending <= 2'd0;
            end else begin
                pending <= pending + {1'b0, arrival} - {1'b0, start_symbol};
            end

            was_running <= eq_running;

            if (coef_reset | lock_lost) begin
                ffe_centre_request <= 1'b1;
                dfe_centre_request <= 1'b1;
            end else begin
                if (ffe_centre_due) begin
                    ffe_centre_request <= 1'b0;
                end
                if (dfe_centre_due) begin
                    dfe_centre_request <= 1'b0;
                end
            end

            if (dfe_centre_due) begin
                after_request <= 1'b0;
            end else if (centre_request & start_symbol) begin
                after_request <= 1'b1;
            end

            if (lock_lost) begin
                move_request <= 1'b0;
            end else if (coef_reset) begin
                move_request <= 1'b1;
            end else if (dfe_centre_due) begin
                move_request <= 1'b0;
            end

            ffe_centre_write <= ffe_centre_due;
            dfe_centre_write <= dfe_centre_due;
            centre_move      <= ffe_centre_due & move_request & ~lock_lost;

            if (lock_lost) begin
                field_pending <= 1'b0;
            end else if (field_strobe) begin
                field_pending <= 1'b1;
            end else if (symbol_token[6] & field_match_late) begin
                field_pending <= 1'b0;
            end
        end
    end

    // Entries are served in order, so the next one to serve is counted up from the first unserved arrival.
    reg  [15:0] serve_index;
    wire        serve_clk;

    clock_gate u_serve_gate (
        .clk         (unit_clk),
        .enable      (start_symbol | (arrival & (pending == 2'd0))),
        .test_enable (gate_force),
        .gated_clk   (serve_clk)
    );

    always @(posedge serve_clk) begin
        if (start_symbol) begin
            serve_index <= serve_index + 16'd1;
        end else begin
            serve_index <= entry_index;
        end
    end

    // Adapt and hold are taken at the start, so a symbol adapts as the settings stood when it began.
    reg  start_adapt;
    reg  start_dd;
    wire start_clk;

    clock_gate u_start_gate (
        .clk         (unit_clk),
        .enable      (start_symbol),
        .test_enable (gate_force),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 16'd0;
        end else begin
            read_index <= serve_index - {5'd0, delay};
        end
    end

    always @(posedge start_clk) begin
        start_adapt <= adapt & ~lms_hold;
        start_dd    <= dd_enable;
    end

    assign eq_read_index = read_index[11:0];

    // ENTRY FROM THE INPUT BUFFER
    reg  sample_valid;
    reg  sample_seg_flag;
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk         (unit_clk),
        .enable      (eq_read_ready),
        .test_enable (gate_force),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        sample          <= eq_read_data[9:0] & {10{eq_read_data[10]}};
        sample_valid    <= eq_read_data[10];
        sample_seg_flag <= eq_read_data[11];
    end

    // VALID FLAGS UP TO THE CENTRE
    reg  [32:0] valid_line;    // follows the FFE history, bit p is the flag of g[p]
    wire        valid_clk;

    clock_gate u_valid_gate (
        .clk         (unit_clk),
        .enable      (symbol_token[5]),
        .test_enable (gate_force),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= 33'd0;
        end else begin
            valid_line <= {valid_line[31:0], sample_valid};
        end
    end

    // POSITION COUNTER
    reg  [9:0]  symbol_count;
    reg  [8:0]  segment_count;
    reg  [8:0]  pn_state;
    reg  [9:0]  symbol_next;
    reg  [8:0]  segment_next;
    wire [15:0] centre_index;
    reg         moved_in_symbol;    // a move strobe came during this symbol
    wire [15:0] position_index;
    wire [15:0] field_next_segment;
    wire        field_match;
    wire        position_clk;

    // A move strobe comes in slot 2 of the last symbol on the old setting and moves the field-sync
    // index at once. That symbol still compares its centre with the index as it stood, so its centre
    // is moved by the same lag instead.
    assign position_index = moved_in_symbol ? centre_index + {{6{move_lag[9]}}, move_lag} : centre_index;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            moved_in_symbol <= 1'b0;
        end else if (start_symbol) begin
            moved_in_symbol <= 1'b0;
        end else if (move_strobe) begin
            moved_in_symbol <= 1'b1;
        end
    end

    // A field sync is found 514 entries after its start, which the centre has passed below D = 482. The
    // segment after it is still ahead at every D, so the counter aligns there too, and only then is the
    // index used up. Indices wrap within a field, so a used index must not match again.
    assign centre_index       = read_index - 16'd32;
    assign field_next_segment = {field_index[15:6] + 10'd13, field_index[5:0]};
    assign field_match        = field_pending & (position_index == field_index);
    assign field_match_late   = field_pending & (position_index == field_next_segment);

    always @(*) begin
        symbol_next  = symbol_count + 10'd1;
        segment_next = segment_count;
        if (field_match) begin
            symbol_next  = 10'd0;
            segment_next = 9'd0;
        end else if (field_match_late) begin
            symbol_next  = 10'd0;
            segment_next = 9'd1;
        end else if (!aligned_state && sample_seg_flag) begin
            symbol_next = 10'd800;
        end else if (symbol_count == 10'd831) begin
            symbol_next  = 10'd0;
            segment_next = (segment_count == 9'd312) ? 9'd0 : segment_count + 9'd1;
        end
    end

    clock_gate u_position_gate (
        .clk         (unit_clk),
        .enable      (symbol_token[6]),
        .test_enable (gate_force),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk) begin
        symbol_count  <= symbol_next;
        segment_count <= segment_next;
        if (symbol_next <= 10'd4) begin
            pn_state <= PN_START;
        end else begin
            pn_state <= {pn_state[7] ^ pn_state[6] ^ pn_state[4] ^ pn_state[3] ^ pn_state[1] ^ pn_state[0], pn_state[8:1]};
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_state <= 1'b0;
        end else if (lock_lost) begin
            aligned_state <= 1'b0;
        end else if (symbol_token[6] && (field_match || field_match_late)) begin
            aligned_state <= 1'b1;
        end
    end

    // SYMBOL RESULT FLAGS
    reg  [15:0] held_centre_index;
    reg         held_adapt;
    reg         held_dd;
    reg         segment_last;
    wire        sync_position;
    wire        pn_position;
    wire        known_next;
    wire        held_clk;
    wire        result_clk;

    assign sync_position = (symbol_count < 10'd4);
    assign pn_position   = (segment_count == 9'd0) & (symbol_count >= 10'd4) & (symbol_count <= 10'd514);
    assign known_next    = aligned_state & (sync_position | pn_position);

    clock_gate u_held_gate (
        .clk         (unit_clk),
        .enable      (symbol_token[11]),
        .test_enable (gate_force),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_centre_index <= centre_index;
        held_adapt        <= start_adapt;
        held_dd           <= start_dd;
    end

    clock_gate u_result_gate (
        .clk         (unit_clk),
        .enable      (symbol_token[16]),
        .test_enable (gate_force),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        dec_index      <= held_centre_index;
        centre_valid   <= valid_line[32];
        seg_sync       <= aligned_state & (symbol_count == 10'd0);
        field_sync     <= aligned_state & (symbol_count == 10'd0) & (segment_count == 9'd0);
        segment_last   <= aligned_state & (symbol_count == 10'd831);
        known          <= known_next;
        known_negative <= sync_position ? ((symbol_count == 10'd1) | (symbol_count == 10'd2)) : ~pn_state[0];
        adapt_allowed  <= held_adapt & valid_line[32] & (known_next | held_dd);
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_end   <= 1'b0;
            segment_start <= 1'b0;
        end else begin
            segment_end   <= symbol_token[23] & segment_last;
            segment_start <= symbol_token[23] & seg_sync;
        end
    end

    // LANE CONTROL
    // Taps are stepped from 10 down to 0, each value registered one cycle ahead of its use.
    reg  [3:0]  ffe_tap_next;
    reg  [3:0]  dfe_position_next;
    reg  [3:0]  slot_value;
    reg         ffe_update;
    reg         dfe_update;
    integer     slot;

    always @(*) begin
        ffe_tap_next      = 4'd0;
        dfe_position_next = 4'd0;
        for (slot = 5; slot <= 15; slot = slot + 1) begin
            slot_value   = 4'd15 - slot[3:0];
            ffe_tap_next = ffe_tap_next | ({4{symbol_token[slot]}} & slot_value);
        end
        // The DFE history shifts before the last two products, so their positions move up by one.
        for (slot = 6; slot <= 14; slot = slot + 1) begin
            slot_value        = 4'd15 - slot[3:0];
            dfe_position_next = dfe_position_next | ({4{symbol_token[slot]}} & slot_value);
        end
        dfe_position_next = dfe_position_next | {3'd0, symbol_token[15]};
    end

    // DFE products run one cycle behind the FFE products, and each write one cycle behind its product.
    always @(posedge unit_clk) begin
        ffe_tap       <= ffe_tap_next;
        dfe_tap       <= ffe_tap;
        dfe_position  <= dfe_position_next;
        dfe_write_tap <= dfe_tap;
    end

    assign ffe_write_tap = dfe_tap;

    // The error of symbol m - 2 is in the first broadcast level until slot 6 of symbol m.
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_update       <= 1'b0;
            dfe_update       <= 1'b0;
            ffe_lms_write    <= 1'b0;
            dfe_lms_write    <= 1'b0;
            lane_busy        <= 1'b0;
        end else begin
            if (symbol_token[5]) begin
                ffe_update <= broadcast_adapt;
            end
            if (symbol_token[6]) begin
                dfe_update <= broadcast_adapt;
            end
            ffe_lms_write    <= (|symbol_token[16:6]) & ffe_update & ~lms_hold & ~ffe_centre_write;
            dfe_lms_write    <= (|symbol_token[17:7]) & dfe_update & ~lms_hold & ~dfe_centre_write;
            lane_busy        <= |symbol_token[18:3];
        end
    end

    assign ffe_clock_enable = lane_busy | ffe_centre_write | access_write;
    assign dfe_clock_enable = lane_busy | dfe_centre_write | access_write;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_ffe_segment
            assign ffe_segment_enable[lane] = |ffe_lanes[5:lane];
        end
        for (lane = 0; lane < DFE_LANES; lane = lane + 1) begin : g_dfe_segment
            assign dfe_segment_enable[lane] = |dfe_lanes[DFE_LANES-1:lane];
        end
    endgenerate

    // MOVE SETTING
    // A move's FFE centre-tap write loads the centre tap with the setting's value. The feedback tap is
    // written over the access bus in the cycle of the DFE centre-tap write, whose clear it overrides,
    // because a symbol that starts right behind reads and updates the feedback taps from the next cycle.
    assign centre_value = centre_move ? setting_centre : 16'h4000;
    assign move_write   = dfe_centre_due & move_request & ~lock_lost;

    // COEFFICIENT ACCESS
    // The address is registered here and read through every lane in the next cycle, two cycles in all.
    reg  [15:0] lane_read;
    integer     read_lane;

    always @(*) begin
        lane_read = 16'd0;
        for (read_lane = 0; read_lane < 6; read_lane = read_lane + 1) begin
            lane_read = lane_read | ffe_read_data[read_lane*16 +: 16];
        end
        for (read_lane = 0; read_lane < DFE_LANES; read_lane = read_lane + 1) begin
            lane_read = lane_read | dfe_read_data[read_lane*16 +: 16];
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_state   <= 1'b0;
            access_write <= 1'b0;
        end else begin
            hold_state   <= lms_hold;
            access_write <= move_write | coef_write;
        end
    end

    always @(posedge access_clk) begin
        access_lane    <= move_write ? setting_lane : coef_lane;
        access_tap     <= move_write ? setting_tap : coef_tap;
        access_data    <= move_write ? setting_feedback : coef_write_data;
        coef_read_data <= lane_read;
    end

endmodule
