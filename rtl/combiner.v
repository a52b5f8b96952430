// Combiner: adds the lane sums, slices the soft value and broadcasts reference and error back to the lanes.
module combiner #(
    parameter DFE_LANES = 12
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             test_mode,

    // LANE SUMS
    input  wire [6*20-1:0]                  ffe_sums,
    input  wire [DFE_LANES*20-1:0]          dfe_sums,
    input  wire                             group_load,
    input  wire                             pair_load,
    input  wire                             total_load,

    // SLICER
    input  wire                             slicer_load,
    input  wire                             known,
    input  wire                             known_negative,
    input  wire                             adapt_allowed,
    output reg  [7:0]                       symbol,
    output reg  [11:0]                      error,

    // BROADCAST
    input  wire                             broadcast_load,
    input  wire                             ffe_error_load,
    input  wire                             dfe_error_load,
    input  wire                             reference_load,
    output reg                              broadcast_adapt,
    output reg  [11:0]                      ffe_error,
    output wire [((DFE_LANES+5)/6)*12-1:0]  dfe_errors,
    output reg  [3:0]                       dfe_reference
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    localparam LANES      = 6 + DFE_LANES;
    localparam GROUPS     = (LANES + 5) / 6;
    localparam PAIRS      = (GROUPS + 1) / 2;
    localparam DFE_GROUPS = (DFE_LANES + 5) / 6;

    // STAGE GATES
    wire group_clk;
    wire pair_clk;
    wire total_clk;
    wire slicer_clk;
    wire broadcast_clk;
    wire ffe_error_clk;
    wire reference_clk;

    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_load),
        .test_enable (gate_force),
        .gated_clk   (group_clk)
    );

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_load),
        .test_enable (gate_force),
        .gated_clk   (pair_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (total_load),
        .test_enable (gate_force),
        .gated_clk   (total_clk)
    );

    clock_gate u_slicer_gate (
        .clk         (clk),
        .enable      (slicer_load),
        .test_enable (gate_force),
        .gated_clk   (slicer_clk)
    );

    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (broadcast_load),
        .test_enable (gate_force),
        .gated_clk   (broadcast_clk)
    );

    clock_gate u_ffe_error_gate (
        .clk         (clk),
        .enable      (ffe_error_load),
        .test_enable (gate_force),
        .gated_clk   (ffe_error_clk)
    );

    clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (reference_load),
        .test_enable (gate_force),
        .gated_clk   (reference_clk)
    );

    // GROUP SUMS
    wire [LANES*20-1:0]  sums;
    reg [GROUPS*23-1:0]  group_next;
    reg [GROUPS*23-1:0]  group_sum;
    integer              group;
    integer              member;

    assign sums = {dfe_sums, ffe_sums};

    always @(*) begin
        group_next = {(GROUPS*23){1'b0}};
        for (group = 0; group < GROUPS; group = group + 1) begin
            for (member = 0; member < 6; member = member + 1) begin
                if (6 * group + member < LANES) begin
                    group_next[group*23 +: 23] = group_next[group*23 +: 23] + {{3{sums[(6*group+member)*20+19]}}, sums[(6*group+member)*20 +: 20]};
                end
            end
        end
    end

    always @(posedge group_clk) begin
        group_sum <= group_next;
    end

    // PAIR SUMS
    reg [PAIRS*24-1:0] pair_next;
    reg [PAIRS*24-1:0] pair_sum;
    integer            pair;

    always @(*) begin
        pair_next = {(PAIRS*24){1'b0}};
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            pair_next[pair*24 +: 24] = {group_sum[2*pair*23+22], group_sum[2*pair*23 +: 23]};
            if (2 * pair + 1 < GROUPS) begin
                pair_next[pair*24 +: 24] = pair_next[pair*24 +: 24] + {group_sum[(2*pair+1)*23+22], group_sum[(2*pair+1)*23 +: 23]};
            end
        end
    end

    always @(posedge pair_clk) begin
        pair_sum <= pair_next;
    end

    // SOFT VALUE
    reg [24:0]  total;
    wire        total_overflow;
    wire [13:0] soft_value_next;
    reg [13:0]  soft_value;           // y, 4 units per sample LSB

    always @(*) begin
        total = 25'd0;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            total = total + {pair_sum[pair*24+23], pair_sum[pair*24 +: 24]};
        end
    end

    assign total_overflow  = (total[24:15] != {10{total[24]}});
    assign soft_value_next = total_overflow ? {total[24], {13{~total[24]}}} : total[15:2];

    always @(posedge total_clk) begin
        soft_value <= soft_value_next;
    end

    // SLICER AND ERROR
    wire [4:0]  level_index;
    wire [3:0]  decision;
    wire [3:0]  reference;
    wire [14:0] difference;
    wire        error_overflow;
    wire [11:0] error_next;
    wire        symbol_overflow;
    wire [7:0]  symbol_next;
    reg [3:0]   slicer_reference;
    reg         slicer_adapt;

    assign level_index     = soft_value[13:9];
    assign decision        = ($signed(level_index) > $signed(5'd3)) ? 4'b0111 : (($signed(level_index) < $signed(-5'd4)) ? 4'b1001 : {level_index[2:0], 1'b1});
    assign reference       = known ? (known_negative ? 4'b1011 : 4'b0101) : decision;
    assign difference      = {{3{reference[3]}}, reference, 8'd0} - {soft_value[13], soft_value};
    assign error_overflow  = (difference[14:11] != {4{difference[14]}});
    assign error_next      = error_overflow ? {difference[14], {11{~difference[14]}}} : difference[11:0];
    assign symbol_overflow = (soft_value[13:11] != {3{soft_value[13]}});
    assign symbol_next     = symbol_overflow ? {soft_value[13], {7{~soft_value[13]}}} : soft_value[11:4];

    always @(posedge slicer_clk) begin
        symbol <= symbol_next;
        error  <= error_next;
    end

    // Reference and adapt flag start at 0 so that the first symbols after reset shift in level 0 and adapt nothing.
    always @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            slicer_reference <= 4'd0;
            slicer_adapt     <= 1'b0;
        end else begin
            slicer_reference <= reference;
            slicer_adapt     <= adapt_allowed;
        end
    end

    // BROADCAST, FIRST LEVEL
    reg [11:0] broadcast_error;
    reg [3:0]  broadcast_reference;

    always @(posedge broadcast_clk) begin
        broadcast_error     <= error;
        broadcast_reference <= slicer_reference;
    end

    always @(posedge broadcast_clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_adapt <= 1'b0;
        end else begin
            broadcast_adapt <= slicer_adapt;
        end
    end

    // BROADCAST, ONE REGISTER FOR EACH GROUP OF SIX LANES
    always @(posedge ffe_error_clk) begin
        ffe_error <= broadcast_error;
    end

    genvar dfe_group;
    generate
        for (dfe_group = 0; dfe_group < DFE_GROUPS; dfe_group = dfe_group + 1) begin : g_dfe_group
            wire       error_clk;
            reg [11:0] group_error;

            clock_gate u_error_gate (
                .clk         (clk),
                .enable      (dfe_error_load),
                .test_enable (gate_force),
                .gated_clk   (error_clk)
            );

            always @(posedge error_clk) begin
                group_error <= broadcast_error;
            end

            assign dfe_errors[dfe_group*12 +: 12] = group_error;
        end
    endgenerate

    always @(posedge reference_clk) begin
        dfe_reference <= broadcast_reference;
    end

endmodule
