// Signed radix-4 Booth multiplier on a recoded multiplier, adding a third operand in the same carry-save tree.
module booth_multiplier #(
    parameter MULTIPLICAND_WIDTH = 16,
    parameter DIGITS             = 5,     // at most MULTIPLICAND_WIDTH / 2
    parameter SUM_WIDTH          = 26
) (
    input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  wire [DIGITS-1:0]             one,         // Booth digits from booth_recoder
    input  wire [DIGITS-1:0]             two,
    input  wire [DIGITS-1:0]             negative,
    input  wire [SUM_WIDTH-1:0]          addend,
    output reg  [SUM_WIDTH-1:0]          sum          // multiplicand * multiplier + addend, modulo 2^SUM_WIDTH
);

    localparam ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

    // Every row is added with its sign bit inverted, which turns all sign extensions into this one constant.
    function [SUM_WIDTH-1:0] sign_constant(input integer digits);
        integer digit;
        begin
            sign_constant = {SUM_WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1) begin
                sign_constant = sign_constant - ({{(SUM_WIDTH-1){1'b0}}, 1'b1} << (MULTIPLICAND_WIDTH + 2 * digit));
            end
        end
    endfunction

    localparam [SUM_WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

    // PARTIAL PRODUCTS
    wire [DIGITS*ROW_WIDTH-1:0] rows;

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
            wire [ROW_WIDTH-1:0] magnitude;
            wire [ROW_WIDTH-1:0] row;

            assign magnitude = ({ROW_WIDTH{one[digit]}} & {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand}) | ({ROW_WIDTH{two[digit]}} & {multiplicand, 1'b0});
            assign row       = magnitude ^ {ROW_WIDTH{negative[digit]}};

            assign rows[digit*ROW_WIDTH +: ROW_WIDTH] = {~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]};
        end
    endgenerate

    // SUM
    reg [SUM_WIDTH-1:0] correction;
    integer             index;

    always @(*) begin
        correction = SIGN_CONSTANT;
        for (index = 0; index < DIGITS; index = index + 1) begin
            correction[2*index] = negative[index];
        end

        sum = addend + correction;
        for (index = 0; index < DIGITS; index = index + 1) begin
            sum = sum + ({{(SUM_WIDTH-ROW_WIDTH){1'b0}}, rows[index*ROW_WIDTH +: ROW_WIDTH]} << (2 * index));
        end
    end

endmodule
