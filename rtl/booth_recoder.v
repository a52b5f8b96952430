// Radix-4 Booth recoding of a signed multiplier into one digit in -2 to 2 for each bit pair.
module booth_recoder #(
    parameter WIDTH = 10                  // even
) (
    input  wire [WIDTH-1:0]   multiplier,
    output wire [WIDTH/2-1:0] one,        // digit magnitude 1
    output wire [WIDTH/2-1:0] two,        // digit magnitude 2
    output wire [WIDTH/2-1:0] negative
);

    wire [WIDTH:0] bits;

    assign bits = {multiplier, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin : g_digit
            assign one[digit]      = bits[2*digit+1] ^ bits[2*digit];
            assign two[digit]      = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
            assign negative[digit] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
        end
    endgenerate

endmodule
