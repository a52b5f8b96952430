// Feedforward lane: eleven taps (nine in lane 5) with their history segment, product and LMS update.
module ffe_lane #(
    parameter LANE = 0
) (
    input  wire        clk,               // FFE unit clock
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        lane_enable,
    input  wire        segment_enable,    // this lane or a later one is enabled
    input  wire        busy,

    // HISTORY
    input  wire        history_shift,
    input  wire [9:0]  history_in,
    output wire [9:0]  history_out,

    // PRODUCTS
    input  wire [3:0]  tap,
    input  wire        regressor_far,
    input  wire        regressor_near,
    input  wire        accumulate_first,
    input  wire        sum_load,
    output wire [19:0] lane_sum,

    // LMS UPDATE
    input  wire [11:0] error,
    input  wire [3:0]  mu,
    input  wire [3:0]  write_tap,
    input  wire        lms_write,
    input  wire        centre_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] centre_value,      // used by the lane that holds tap 32
    /* verilator lint_on UNUSEDSIGNAL */

    // COEFFICIENT ACCESS
    input  wire [4:0]  access_lane,
    input  wire [3:0]  access_tap,
    input  wire        access_write,
    input  wire [15:0] access_data,
    output reg  [15:0] read_data
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam       TAPS        = (LANE == 5) ? 9 : 11;
    localparam       POSITIONS   = (LANE == 5) ? 11 : 12;
    localparam       CENTRE_TAP  = 32 - 11 * LANE;
    localparam [4:0] LANE_NUMBER = LANE;

    // CLOCK GATES
    wire lane_match;
    wire lane_clock_enable;
    wire lane_clk;
    wire history_clk;
    wire sum_clk;

    assign lane_match        = (access_lane == LANE_NUMBER);
    assign lane_clock_enable = (lane_enable & busy) | centre_write | (access_write & lane_match);

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_clock_enable),
        .test_enable (gate_force),
        .gated_clk   (lane_clk)
    );

    // The history sits outside the lane gate, because later lanes take their samples through it.
    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_shift & segment_enable),
        .test_enable (gate_force),
        .gated_clk   (history_clk)
    );

    clock_gate u_sum_gate (
        .clk         (lane_clk),
        .enable      (sum_load),
        .test_enable (gate_force),
        .gated_clk   (sum_clk)
    );

    // HISTORY SEGMENT
    reg [POSITIONS*10-1:0] history;    // positions 11 * LANE and up, newest first

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {(POSITIONS*10){1'b0}};
        end else begin
            history <= {history[(POSITIONS-1)*10-1:0], history_in};
        end
    end

    assign history_out = history[100 +: 10];

    // COEFFICIENTS
    wire [11*16-1:0] coefficients;    // absent taps read 0
    wire [15:0]      write_value;

    genvar tap_index;
    generate
        for (tap_index = 0; tap_index < 11; tap_index = tap_index + 1) begin : g_tap
            if (tap_index < TAPS) begin : g_register
                localparam [3:0] TAP_NUMBER = tap_index;

                wire       load;
                wire       coefficient_clk;
                reg [15:0] value;

                assign load = (lms_write & (write_tap == TAP_NUMBER)) | centre_write | (access_write & lane_match & (access_tap == TAP_NUMBER));

                clock_gate u_coefficient_gate (
                    .clk         (lane_clk),
                    .enable      (load),
                    .test_enable (gate_force),
                    .gated_clk   (coefficient_clk)
                );

                if (tap_index == CENTRE_TAP) begin : g_centre
                    always @(posedge coefficient_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            value <= 16'h4000;
                        end else begin
                            value <= centre_write ? centre_value : write_value;
                        end
                    end
                end else begin : g_side
                    always @(posedge coefficient_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            value <= 16'h0000;
                        end else begin
                            value <= write_value;
                        end
                    end
                end

                assign coefficients[tap_index*16 +: 16] = value;
            end else begin : g_absent
                assign coefficients[tap_index*16 +: 16] = 16'h0000;
            end
        end
    endgenerate

    // PRODUCT SELECT
    wire [9:0] operand_selected;
    wire [9:0] regressor_selected;
    wire [4:0] operand_one;
    wire [4:0] operand_two;
    wire [4:0] operand_negative;
    reg [15:0] coefficient;
    reg [4:0]  digit_one;           // the operand, Booth-recoded ahead of the product stage
    reg [4:0]  digit_two;
    reg [4:0]  digit_negative;
    reg [9:0]  regressor;

    assign operand_selected = history[tap*10 +: 10];

    // The regressor of tap j is the operand of tap j + 2, except for the two taps that start a symbol.
    generate
        if (TAPS == 11) begin : g_far_taps
            assign regressor_selected = regressor_far ? history[110 +: 10] : (regressor_near ? history[100 +: 10] : operand_selected);
        end else begin : g_near_taps
            wire unused_regressor_selects;

            assign unused_regressor_selects = regressor_far | regressor_near;
            assign regressor_selected       = operand_selected;
        end
    endgenerate

    booth_recoder #(
        .WIDTH (10)
    ) u_operand_digits (
        .multiplier (operand_selected),
        .one        (operand_one),
        .two        (operand_two),
        .negative   (operand_negative)
    );

    always @(posedge lane_clk) begin
        coefficient    <= coefficients[tap*16 +: 16];
        digit_one      <= operand_one;
        digit_two      <= operand_two;
        digit_negative <= operand_negative;
        regressor      <= regressor_selected;
    end

    // PRODUCT AND ACCUMULATOR
    wire [25:0] product_next;
    reg [25:0]  product;
    reg [29:0]  accumulator;

    booth_multiplier #(
        .MULTIPLICAND_WIDTH (16),
        .DIGITS             (5),
        .SUM_WIDTH          (26)
    ) u_product (
        .multiplicand (coefficient),
        .one          (digit_one),
        .two          (digit_two),
        .negative     (digit_negative),
        .addend       (26'd0),
        .sum          (product_next)
    );

    always @(posedge lane_clk) begin
        product     <= product_next;
        accumulator <= (accumulate_first ? 30'd0 : accumulator) + {{4{product[25]}}, product};
    end

    // LANE SUM
    reg [19:0] sum;

    always @(posedge sum_clk) begin
        sum <= accumulator[29:10];
    end

    assign lane_sum = sum & {20{lane_enable}};

    // LMS UPDATE
    wire [4:0]  regressor_one;
    wire [4:0]  regressor_two;
    wire [4:0]  regressor_negative;
    wire [21:0] gradient_next;
    reg [21:0]  gradient;
    reg [22:0]  step;                 // step[22:1] is the rounded-down update, step[0] the rounding bit
    wire [23:0] updated;
    wire        overflow;
    wire [15:0] lms_value;

    booth_recoder #(
        .WIDTH (10)
    ) u_regressor_digits (
        .multiplier (regressor),
        .one        (regressor_one),
        .two        (regressor_two),
        .negative   (regressor_negative)
    );

    booth_multiplier #(
        .MULTIPLICAND_WIDTH (12),
        .DIGITS             (5),
        .SUM_WIDTH          (22)
    ) u_gradient (
        .multiplicand (error),
        .one          (regressor_one),
        .two          (regressor_two),
        .negative     (regressor_negative),
        .addend       (22'd0),
        .sum          (gradient_next)
    );

    always @(posedge lane_clk) begin
        gradient <= gradient_next;
        step     <= $signed({gradient, 1'b0}) >>> mu;
    end

    assign updated     = {{8{coefficient[15]}}, coefficient} + {{2{step[22]}}, step[22:1]} + {23'd0, step[0]};
    assign overflow    = (updated[23:15] != {9{updated[23]}});
    assign lms_value   = overflow ? {updated[23], {15{~updated[23]}}} : updated[15:0];
    assign write_value = centre_write ? 16'h0000 : (access_write ? access_data : lms_value);

    // COEFFICIENT READ
    always @(*) begin
        read_data = 16'h0000;
        if (lane_match && (access_tap < TAPS)) begin
            read_data = coefficients[access_tap*16 +: 16];
        end
    end

endmodule
