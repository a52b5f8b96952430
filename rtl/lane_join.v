// Lane join: enabled lanes enter the filter a few at a time after the equalizer starts to run.
module lane_join #(
    parameter DFE_LANES = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,

    // SEQUENCER
    input  wire                     eq_running,
    input  wire                     request_load,      // cycle 1 after a symbol starts
    input  wire                     shift_load,        // cycle 4
    input  wire                     ffe_flag_load,     // cycle 6
    input  wire                     mask_load,         // cycle 13
    input  wire                     ffe_lms_write,
    input  wire                     dfe_lms_write,

    // LANE ENABLES
    input  wire [5:0]               ffe_lanes,
    input  wire [DFE_LANES-1:0]     dfe_lanes,
    output wire [5:0]               ffe_history_lanes,
    output reg  [DFE_LANES-1:0]     dfe_history_lanes,

    // LANES
    output wire [5:0]               ffe_lane_enable,
    output wire [DFE_LANES-1:0]     dfe_lane_enable,
    output wire [5:0]               ffe_lane_write,
    output wire [DFE_LANES-1:0]     dfe_lane_write,
    input  wire [6*20-1:0]          ffe_lane_sums,
    input  wire [DFE_LANES*20-1:0]  dfe_lane_sums,

    // COMBINER
    output wire [6*20-1:0]          ffe_sums,
    output wire [DFE_LANES*20-1:0]  dfe_sums
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam SLOT_SYMBOLS = 4;    // symbols from one join slot to the next
    localparam GROUP_LANES  = 3;    // lanes that join at one slot, at most
    localparam LANES        = 6 + DFE_LANES;
    localparam PHASE_BITS   = $clog2(SLOT_SYMBOLS);
    localparam COUNT_BITS   = $clog2(GROUP_LANES + 1);
    localparam LAST_SYMBOL  = SLOT_SYMBOLS - 1;

    localparam [PHASE_BITS-1:0] LAST_PHASE  = LAST_SYMBOL[PHASE_BITS-1:0];
    localparam [PHASE_BITS-1:0] PHASE_STEP  = 1;
    localparam [COUNT_BITS-1:0] GROUP_LIMIT = GROUP_LANES;
    localparam [COUNT_BITS-1:0] COUNT_STEP  = 1;

    // RUN START
    reg  was_running;
    reg  dfe_flag_load;    // cycle 7
    reg  active_load;      // cycle 2 of a slot symbol
    wire run_start;
    wire edge_clk;
    wire slot;             // a join slot symbol, from the slot count below

    assign run_start = eq_running & ~was_running;

    clock_gate u_edge_gate (
        .clk         (clk),
        .enable      ((eq_running ^ was_running) | ffe_flag_load | dfe_flag_load | request_load | active_load),
        .test_enable (gate_force),
        .gated_clk   (edge_clk)
    );

    always @(posedge edge_clk or negedge rst_n) begin
        if (!rst_n) begin
            was_running   <= 1'b0;
            dfe_flag_load <= 1'b0;
            active_load   <= 1'b0;
        end else begin
            was_running   <= eq_running;
            dfe_flag_load <= ffe_flag_load;
            active_load   <= request_load & slot;
        end
    end

    // SLOT COUNT
    // The first symbol of a run only takes the requested set. A fall of eq_running leaves the count alone,
    // because the symbol whose entry decides a lost lock is still served in the run.
    reg                  first_symbol;
    reg [PHASE_BITS-1:0] phase;    // symbol number in the run, modulo SLOT_SYMBOLS
    wire                 phase_clk;

    assign slot = ~first_symbol & (phase == {PHASE_BITS{1'b0}});

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (run_start | request_load),
        .test_enable (gate_force),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_symbol <= 1'b1;
            phase        <= {PHASE_BITS{1'b0}};
        end else if (run_start) begin
            first_symbol <= 1'b1;
            phase        <= {PHASE_BITS{1'b0}};
        end else begin
            first_symbol <= 1'b0;
            phase        <= (phase == LAST_PHASE) ? {PHASE_BITS{1'b0}} : phase + PHASE_STEP;
        end
    end

    // REQUESTED SET
    reg  [5:0]           ffe_requested;
    reg  [DFE_LANES-1:0] dfe_requested;
    wire                 request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load & (first_symbol | slot)),
        .test_enable (gate_force),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        ffe_requested <= ffe_lanes;
        dfe_requested <= dfe_lanes;
    end

    // HISTORY SHIFT SETS
    // The FFE history shifts in cycle 5, so it can follow the requested set at once. The DFE history of the
    // previous symbol shifts in its cycle 15, which is cycle 4 of this one at the latest, so the DFE set
    // is copied at the end of cycle 4.
    wire history_clk;

    assign ffe_history_lanes = ffe_requested;

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (shift_load),
        .test_enable (gate_force),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        dfe_history_lanes <= dfe_requested;
    end

    // JOIN CHOICE
    reg  [5:0]            ffe_active;
    reg  [DFE_LANES-1:0]  dfe_active;
    wire [5:0]            ffe_candidate;
    wire [DFE_LANES-1:0]  dfe_candidate;
    wire [LANES-1:0]      candidate;     // join order: FFE 2, 3, 1, 4, 0, 5, then DFE 0 up
    reg  [LANES-1:0]      join_order;
    reg  [COUNT_BITS-1:0] joined;
    wire [5:0]            ffe_join;
    wire [DFE_LANES-1:0]  dfe_join;
    integer               position;

    assign ffe_candidate = ffe_requested & ~ffe_active;
    assign dfe_candidate = dfe_requested & ~dfe_active;
    assign candidate     = {dfe_candidate, ffe_candidate[5], ffe_candidate[0], ffe_candidate[4], ffe_candidate[1], ffe_candidate[3], ffe_candidate[2]};

    always @(*) begin
        join_order = {LANES{1'b0}};
        joined     = {COUNT_BITS{1'b0}};
        for (position = 0; position < LANES; position = position + 1) begin
            if (candidate[position] && (joined != GROUP_LIMIT)) begin
                join_order[position] = 1'b1;
                joined               = joined + COUNT_STEP;
            end
        end
    end

    assign ffe_join = {join_order[5], join_order[3], join_order[1], join_order[0], join_order[2], join_order[4]};
    assign dfe_join = join_order[LANES-1:6];

    // ACTIVE SET
    // Taken at the end of cycle 2 from the requested set of the slot, so that every active lane is a requested
    // one. The choice of up to three lanes is a chain through all 18, which a cycle from the enable registers
    // across the die does not leave room for. A joining lane still gets its clock from cycle 3, ahead of its
    // first regressor load in cycle 4 (FFE) or 5 (DFE).
    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (run_start | active_load),
        .test_enable (gate_force),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_active <= 6'd0;
            dfe_active <= {DFE_LANES{1'b0}};
        end else if (run_start) begin
            ffe_active <= 6'd0;
            dfe_active <= {DFE_LANES{1'b0}};
        end else begin
            ffe_active <= (ffe_active & ffe_requested) | ffe_join;
            dfe_active <= (dfe_active & dfe_requested) | dfe_join;
        end
    end

    // LMS WRITE FLAGS
    // FFE lanes write in cycles 7 to 17 and DFE lanes in cycles 8 to 18. Symbols start at least 11 cycles
    // apart, so a flag that changes at the end of cycle 6 (FFE) or 7 (DFE) separates the last write of the
    // previous symbol from the first of this one.
    reg  [5:0]           ffe_write;
    reg  [DFE_LANES-1:0] dfe_write;
    wire                 ffe_write_clk;
    wire                 dfe_write_clk;

    clock_gate u_ffe_write_gate (
        .clk         (clk),
        .enable      (ffe_flag_load),
        .test_enable (gate_force),
        .gated_clk   (ffe_write_clk)
    );

    clock_gate u_dfe_write_gate (
        .clk         (clk),
        .enable      (dfe_flag_load),
        .test_enable (gate_force),
        .gated_clk   (dfe_write_clk)
    );

    always @(posedge ffe_write_clk) begin
        ffe_write <= ffe_active;
    end

    always @(posedge dfe_write_clk) begin
        dfe_write <= dfe_active;
    end

    assign ffe_lane_write = ffe_write & {6{ffe_lms_write}};
    assign dfe_lane_write = dfe_write & {DFE_LANES{dfe_lms_write}};

    // SUM MASK
    // The combiner takes the lane sums in cycle 20. The previous symbol's cycle 20 is cycle 9 of this one
    // at the latest, so the mask changes at the end of cycle 13, between the two. It copies the write
    // flags, because the active set may already belong to the next symbol by then.
    reg  [5:0]           ffe_mask;
    reg  [DFE_LANES-1:0] dfe_mask;
    wire                 mask_clk;

    clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (run_start | mask_load),
        .test_enable (gate_force),
        .gated_clk   (mask_clk)
    );

    always @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_mask <= 6'd0;
            dfe_mask <= {DFE_LANES{1'b0}};
        end else if (run_start) begin
            ffe_mask <= 6'd0;
            dfe_mask <= {DFE_LANES{1'b0}};
        end else begin
            ffe_mask <= ffe_write;
            dfe_mask <= dfe_write;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_ffe_sum
            assign ffe_sums[lane*20 +: 20] = ffe_lane_sums[lane*20 +: 20] & {20{ffe_mask[lane]}};
        end
        for (lane = 0; lane < DFE_LANES; lane = lane + 1) begin : g_dfe_sum
            assign dfe_sums[lane*20 +: 20] = dfe_lane_sums[lane*20 +: 20] & {20{dfe_mask[lane]}};
        end
    endgenerate

    // LANE CLOCKS
    // A leaving lane keeps its clock until its mask drops, after the combiner has taken its last sum.
    assign ffe_lane_enable = ffe_active | ffe_mask;
    assign dfe_lane_enable = dfe_active | dfe_mask;

endmodule
