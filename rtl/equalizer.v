// Equalizer: symbol sequencer, feedforward and decision-feedback lanes, and combiner.
module equalizer #(
    parameter DFE_LANES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // ENTRIES AND TRACKER
    input  wire        entry_valid,
    input  wire [15:0] entry_index,
    input  wire        seg_lock,
    input  wire [15:0] field_index,
    input  wire        field_strobe,

    // INPUT BUFFER
    output wire        eq_read_request,
    output wire [11:0] eq_read_index,
    input  wire [11:0] eq_read_data,
    input  wire        eq_read_ready,

    // SETTINGS
    input  wire        adapt,
    input  wire        dd_enable,
    input  wire [3:0]  mu_ffe,
    input  wire [3:0]  mu_dfe,
    input  wire [5:0]  ffe_lanes,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [21:0] dfe_lanes,      // enables above DFE_LANES belong to lanes that are not built
    /* verilator lint_on UNUSEDSIGNAL */

    // RELOCATION
    input  wire        move_strobe,
    input  wire [9:0]  move_lag,
    input  wire        lms_hold,
    input  wire        coef_reset,
    input  wire [15:0] setting_centre,
    input  wire [15:0] setting_feedback,
    input  wire [4:0]  setting_lane,
    input  wire [3:0]  setting_tap,
    input  wire [4:0]  coef_lane,
    input  wire [3:0]  coef_tap,
    input  wire        coef_write,
    input  wire [15:0] coef_write_data,
    output wire [15:0] coef_read_data,
    output wire        centre_pending,

    // STATUS
    output wire        eq_running,
    output wire [10:0] read_delay,
    output wire [15:0] read_index,
    output wire        aligned,

    // DECISIONS
    output wire        dec_write,
    output wire [15:0] dec_index,
    output wire [10:0] dec_entry,

    // ERRORS
    output wire        error_strobe,
    output wire [11:0] symbol_error,
    output wire        error_valid,
    output wire        segment_end,
    output wire        segment_start
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam DFE_GROUPS = (DFE_LANES + 5) / 6;

    // SEQUENCER
    wire                     symbol_strobe;
    wire                     centre_valid;
    wire                     field_sync;
    wire                     seg_sync;
    wire                     group_load;
    wire                     pair_load;
    wire                     total_load;
    wire                     slicer_load;
    wire                     broadcast_load;
    wire                     ffe_error_load;
    wire                     dfe_error_load;
    wire                     reference_load;
    wire                     known;
    wire                     known_negative;
    wire                     adapt_allowed;
    wire                     broadcast_adapt;
    wire                     ffe_clock_enable;
    wire                     dfe_clock_enable;
    wire                     lane_busy;
    wire                     accumulate_first;
    wire                     sum_load;
    wire [5:0]               ffe_segment_enable;
    wire [DFE_LANES-1:0]     dfe_segment_enable;
    wire [5:0]               ffe_history_lanes;
    wire [DFE_LANES-1:0]     dfe_history_lanes;
    wire [9:0]               sample;
    wire                     ffe_history_shift;
    wire                     ffe_regressor_far;
    wire                     ffe_regressor_near;
    wire [3:0]               ffe_tap;
    wire [3:0]               ffe_write_tap;
    wire                     ffe_lms_write;
    wire                     dfe_history_shift;
    wire                     dfe_regressor_far;
    wire                     dfe_regressor_near;
    wire [3:0]               dfe_tap;
    wire [3:0]               dfe_position;
    wire [3:0]               dfe_write_tap;
    wire                     dfe_lms_write;
    wire                     ffe_centre_write;
    wire                     dfe_centre_write;
    wire [15:0]              centre_value;
    wire [4:0]               access_lane;
    wire [3:0]               access_tap;
    wire                     access_write;
    wire [15:0]              access_data;
    wire [6*16-1:0]          ffe_read_data;
    wire [DFE_LANES*16-1:0]  dfe_read_data;

    eq_seq #(
        .DFE_LANES (DFE_LANES)
    ) u_seq (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .entry_valid        (entry_valid),
        .entry_index        (entry_index),
        .seg_lock           (seg_lock),
        .field_index        (field_index),
        .field_strobe       (field_strobe),
        .eq_running         (eq_running),
        .aligned            (aligned),
        .eq_read_request    (eq_read_request),
        .eq_read_index      (eq_read_index),
        .eq_read_data       (eq_read_data),
        .eq_read_ready      (eq_read_ready),
        .adapt              (adapt),
        .dd_enable          (dd_enable),
        .ffe_lanes          (ffe_history_lanes),
        .dfe_lanes          (dfe_history_lanes),
        .move_strobe        (move_strobe),
        .move_lag           (move_lag),
        .lms_hold           (lms_hold),
        .coef_reset         (coef_reset),
        .setting_centre     (setting_centre),
        .setting_feedback   (setting_feedback),
        .setting_lane       (setting_lane),
        .setting_tap        (setting_tap),
        .coef_lane          (coef_lane),
        .coef_tap           (coef_tap),
        .coef_write         (coef_write),
        .coef_write_data    (coef_write_data),
        .coef_read_data     (coef_read_data),
        .centre_pending     (centre_pending),
        .read_delay         (read_delay),
        .read_index         (read_index),
        .symbol_strobe      (symbol_strobe),
        .dec_index          (dec_index),
        .centre_valid       (centre_valid),
        .field_sync         (field_sync),
        .seg_sync           (seg_sync),
        .segment_end        (segment_end),
        .segment_start      (segment_start),
        .group_load         (group_load),
        .pair_load          (pair_load),
        .total_load         (total_load),
        .slicer_load        (slicer_load),
        .broadcast_load     (broadcast_load),
        .ffe_error_load     (ffe_error_load),
        .dfe_error_load     (dfe_error_load),
        .reference_load     (reference_load),
        .known              (known),
        .known_negative     (known_negative),
        .adapt_allowed      (adapt_allowed),
        .broadcast_adapt    (broadcast_adapt),
        .ffe_clock_enable   (ffe_clock_enable),
        .dfe_clock_enable   (dfe_clock_enable),
        .lane_busy          (lane_busy),
        .accumulate_first   (accumulate_first),
        .sum_load           (sum_load),
        .ffe_segment_enable (ffe_segment_enable),
        .dfe_segment_enable (dfe_segment_enable),
        .sample             (sample),
        .ffe_history_shift  (ffe_history_shift),
        .ffe_regressor_far  (ffe_regressor_far),
        .ffe_regressor_near (ffe_regressor_near),
        .ffe_tap            (ffe_tap),
        .ffe_write_tap      (ffe_write_tap),
        .ffe_lms_write      (ffe_lms_write),
        .dfe_history_shift  (dfe_history_shift),
        .dfe_regressor_far  (dfe_regressor_far),
        .dfe_regressor_near (dfe_regressor_near),
        .dfe_tap            (dfe_tap),
        .dfe_position       (dfe_position),
        .dfe_write_tap      (dfe_write_tap),
        .dfe_lms_write      (dfe_lms_write),
        .ffe_centre_write   (ffe_centre_write),
        .dfe_centre_write   (dfe_centre_write),
        .centre_value       (centre_value),
        .access_lane        (access_lane),
        .access_tap         (access_tap),
        .access_write       (access_write),
        .access_data        (access_data),
        .ffe_read_data      (ffe_read_data),
        .dfe_read_data      (dfe_read_data)
    );

    // OUTPUTS
    wire [7:0] slicer_symbol;

    assign dec_write    = symbol_strobe;
    assign dec_entry    = {centre_valid, field_sync, seg_sync, slicer_symbol};
    assign error_strobe = symbol_strobe;
    assign error_valid  = centre_valid;

    // COMBINER
    wire [6*20-1:0]          ffe_sums;
    wire [DFE_LANES*20-1:0]  dfe_sums;
    wire [11:0]              ffe_error;
    wire [DFE_GROUPS*12-1:0] dfe_errors;
    wire [3:0]               dfe_reference;

    combiner #(
        .DFE_LANES (DFE_LANES)
    ) u_combiner (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .ffe_sums        (ffe_sums),
        .dfe_sums        (dfe_sums),
        .group_load      (group_load),
        .pair_load       (pair_load),
        .total_load      (total_load),
        .slicer_load     (slicer_load),
        .known           (known),
        .known_negative  (known_negative),
        .adapt_allowed   (adapt_allowed),
        .symbol          (slicer_symbol),
        .error           (symbol_error),
        .broadcast_load  (broadcast_load),
        .ffe_error_load  (ffe_error_load),
        .dfe_error_load  (dfe_error_load),
        .reference_load  (reference_load),
        .broadcast_adapt (broadcast_adapt),
        .ffe_error       (ffe_error),
        .dfe_errors      (dfe_errors),
        .dfe_reference   (dfe_reference)
    );

    // LANE JOIN
    wire [5:0]              ffe_lane_enable;
    wire [DFE_LANES-1:0]    dfe_lane_enable;
    wire [5:0]              ffe_lane_write;
    wire [DFE_LANES-1:0]    dfe_lane_write;
    wire [6*20-1:0]         ffe_lane_sums;
    wire [DFE_LANES*20-1:0] dfe_lane_sums;

    lane_join #(
        .DFE_LANES (DFE_LANES)
    ) u_join (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .eq_running        (eq_running),
        .request_load      (eq_read_request),
        .shift_load        (ffe_regressor_far),
        .ffe_flag_load     (dfe_regressor_near),
        .mask_load         (broadcast_load),
        .ffe_lms_write     (ffe_lms_write),
        .dfe_lms_write     (dfe_lms_write),
        .ffe_lanes         (ffe_lanes),
        .dfe_lanes         (dfe_lanes[DFE_LANES-1:0]),
        .ffe_history_lanes (ffe_history_lanes),
        .dfe_history_lanes (dfe_history_lanes),
        .ffe_lane_enable   (ffe_lane_enable),
        .dfe_lane_enable   (dfe_lane_enable),
        .ffe_lane_write    (ffe_lane_write),
        .dfe_lane_write    (dfe_lane_write),
        .ffe_lane_sums     (ffe_lane_sums),
        .dfe_lane_sums     (dfe_lane_sums),
        .ffe_sums          (ffe_sums),
        .dfe_sums          (dfe_sums)
    );

    // FEEDFORWARD LANES
    wire         ffe_clk;
    wire [7*10-1:0] ffe_history;      // slice 0 is the new sample, slice l + 1 leaves lane l

    clock_gate u_ffe_gate (
        .clk         (clk),
        .enable      (ffe_clock_enable),
        .test_enable (gate_force),
        .gated_clk   (ffe_clk)
    );

    assign ffe_history[9:0] = sample;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_ffe
            ffe_lane #(
                .LANE (lane)
            ) u_lane (
                .clk              (ffe_clk),
                .rst_n            (rst_n),
                .test_mode        (test_mode),
                .lane_enable      (ffe_lane_enable[lane]),
                .segment_enable   (ffe_segment_enable[lane]),
                .busy             (lane_busy),
                .history_shift    (ffe_history_shift),
                .history_in       (ffe_history[lane*10 +: 10]),
                .history_out      (ffe_history[(lane+1)*10 +: 10]),
                .tap              (ffe_tap),
                .regressor_far    (ffe_regressor_far),
                .regressor_near   (ffe_regressor_near),
                .accumulate_first (accumulate_first),
                .sum_load         (sum_load),
                .lane_sum         (ffe_lane_sums[lane*20 +: 20]),
                .error            (ffe_error),
                .mu               (mu_ffe),
                .write_tap        (ffe_write_tap),
                .lms_write        (ffe_lane_write[lane]),
                .centre_write     (ffe_centre_write),
                .centre_value     (centre_value),
                .access_lane      (access_lane),
                .access_tap       (access_tap),
                .access_write     (access_write),
                .access_data      (access_data),
                .read_data        (ffe_read_data[lane*16 +: 16])
            );
        end
    endgenerate

    // DECISION-FEEDBACK LANES
    wire                       dfe_clk;
    wire [(DFE_LANES+1)*4-1:0] dfe_history;    // slice 0 is the newest reference, slice l + 1 leaves lane l

    clock_gate u_dfe_gate (
        .clk         (clk),
        .enable      (dfe_clock_enable),
        .test_enable (gate_force),
        .gated_clk   (dfe_clk)
    );

    assign dfe_history[3:0] = dfe_reference;

    generate
        for (lane = 0; lane < DFE_LANES; lane = lane + 1) begin : g_dfe
            dfe_lane #(
                .LANE (lane)
            ) u_lane (
                .clk              (dfe_clk),
                .rst_n            (rst_n),
                .test_mode        (test_mode),
                .lane_enable      (dfe_lane_enable[lane]),
                .segment_enable   (dfe_segment_enable[lane]),
                .busy             (lane_busy),
                .history_shift    (dfe_history_shift),
                .history_in       (dfe_history[lane*4 +: 4]),
                .history_out      (dfe_history[(lane+1)*4 +: 4]),
                .tap              (dfe_tap),
                .position         (dfe_position),
                .regressor_far    (dfe_regressor_far),
                .regressor_near   (dfe_regressor_near),
                .accumulate_first (accumulate_first),
                .sum_load         (sum_load),
                .lane_sum         (dfe_lane_sums[lane*20 +: 20]),
                .error            (dfe_errors[(lane/6)*12 +: 12]),
                .mu               (mu_dfe),
                .write_tap        (dfe_write_tap),
                .lms_write        (dfe_lane_write[lane]),
                .centre_write     (dfe_centre_write),
                .access_lane      (access_lane),
                .access_tap       (access_tap),
                .access_write     (access_write),
                .access_data      (access_data),
                .read_data        (dfe_read_data[lane*16 +: 16])
            );
        end
    endgenerate

    // The last lanes' history outputs feed no further lane.
    wire [9:0] unused_ffe_tail;
    wire [3:0] unused_dfe_tail;

    assign unused_ffe_tail = ffe_history[60 +: 10];
    assign unused_dfe_tail = dfe_history[DFE_LANES*4 +: 4];

endmodule
