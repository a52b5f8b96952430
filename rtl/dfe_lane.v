// Decision-feedback lane: eleven taps with their reference history, shift-add products and LMS update.
module dfe_lane #(
    parameter LANE = 0
) (
    input  wire        clk,               // DFE unit clock
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        lane_enable,
    input  wire        segment_enable,    // this lane or a later one is enabled
    input  wire        busy,

    // HISTORY
    input  wire        history_shift,
    input  wire [3:0]  history_in,
    output wire [3:0]  history_out,

    // PRODUCTS
    input  wire [3:0]  tap,
    input  wire [3:0]  position,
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

    localparam [4:0] LANE_NUMBER = 6 + LANE;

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

    // The history sits outside the lane gate, because later lanes take their references through it.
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
    reg [12*4-1:0] history;    // symbol levels, positions 11 * LANE to 11 * LANE + 11, newest first

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {48{1'b0}};
        end else begin
            history <= {history[43:0], history_in};
        end
    end

    assign history_out = history[40 +: 4];

    // COEFFICIENTS
    wire [11*16-1:0] coefficients;
    wire [15:0]      write_value;

    genvar tap_index;
    generate
        for (tap_index = 0; tap_index < 11; tap_index = tap_index + 1) begin : g_tap
            localparam [3:0] TAP_NUMBER = tap_index;

            wire       access_hit;
            wire       load;
            wire       coefficient_clk;
            reg [15:0] value;

            assign access_hit = access_write & lane_match & (access_tap == TAP_NUMBER);
            assign load       = (lms_write & (write_tap == TAP_NUMBER)) | centre_write | access_hit;

            clock_gate u_coefficient_gate (
                .clk         (lane_clk),
                .enable      (load),
                .test_enable (gate_force),
                .gated_clk   (coefficient_clk)
            );

            always @(posedge coefficient_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 16'h0000;
                end else if (centre_write & ~access_hit) begin
                    value <= 16'h0000;
                end else begin
                    value <= write_value;
                end
            end

            assign coefficients[tap_index*16 +: 16] = value;
        end
    endgenerate

    // PRODUCT SELECT
    wire [3:0] operand_selected;
    wire [3:0] regressor_selected;
    wire [1:0] operand_one;
    wire [1:0] operand_two;
    wire [1:0] operand_negative;
    reg [15:0] coefficient;
    reg [1:0]  digit_one;           // the operand level, Booth-recoded ahead of the product stage
    reg [1:0]  digit_two;
    reg [1:0]  digit_negative;
    reg [3:0]  regressor;

    assign operand_selected = history[position*4 +: 4];

    // The regressor of tap j is the operand of tap j + 2, except for the two taps that start a symbol.
    assign regressor_selected = regressor_far ? history[44 +: 4] : (regressor_near ? history[40 +: 4] : operand_selected);

    booth_recoder #(
        .WIDTH (4)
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

    // PRODUCT INTO ACCUMULATOR
    wire [23:0] accumulated;
    reg [23:0]  accumulator;          // the lane sum before the shift, in units of 64

    booth_multiplier #(
        .MULTIPLICAND_WIDTH (16),
        .DIGITS             (2),
        .SUM_WIDTH          (24)
    ) u_product (
        .multiplicand (coefficient),
        .one          (digit_one),
        .two          (digit_two),
        .negative     (digit_negative),
        .addend       (accumulate_first ? 24'd0 : accumulator),
        .sum          (accumulated)
    );

    always @(posedge lane_clk) begin
        accumulator <= accumulated;
    end

    // LANE SUM
    reg [19:0] sum;

    always @(posedge sum_clk) begin
        sum <= accumulator[23:4];
    end

    assign lane_sum = sum & {20{lane_enable}};

    // LMS UPDATE
    wire [1:0]  regressor_one;
    wire [1:0]  regressor_two;
    wire [1:0]  regressor_negative;
    wire [15:0] gradient_next;
    reg [15:0]  gradient;             // error times level; the regressor is 64 times the level
    reg [22:0]  step;                 // step[22:1] is the rounded-down update, step[0] the rounding bit
    wire [23:0] updated;
    wire        overflow;
    wire [15:0] lms_value;

    booth_recoder #(
        .WIDTH (4)
    ) u_regressor_digits (
        .multiplier (regressor),
        .one        (regressor_one),
        .two        (regressor_two),
        .negative   (regressor_negative)
    );

    booth_multiplier #(
        .MULTIPLICAND_WIDTH (12),
        .DIGITS             (2),
        .SUM_WIDTH          (16)
    ) u_gradient (
        .multiplicand (error),
        .one          (regressor_one),
        .two          (regressor_two),
        .negative     (regressor_negative),
        .addend       (16'd0),
        .sum          (gradient_next)
    );

    always @(posedge lane_clk) begin
        gradient <= gradient_next;
        step     <= $signed({gradient, 7'd0}) >>> mu;
    end

    assign updated     = {{8{coefficient[15]}}, coefficient} + {{2{step[22]}}, step[22:1]} + {23'd0, step[0]};
    assign overflow    = (updated[23:15] != {9{updated[23]}});
    assign lms_value   = overflow ? {updated[23], {15{~updated[23]}}} : updated[15:0];
    // A move's feedback tap is written over the access bus in the cycle of the centre-tap clear.
    assign write_value = access_write ? access_data : lms_value;

    // COEFFICIENT READ
    always @(*) begin
        read_data = 16'h0000;
        if (lane_match && (access_tap < 4'd11)) begin
            read_data = coefficients[access_tap*16 +: 16];
        end
    end

endmodule
