// One lag of the channel profile correlator: two signed samples a cycle into a 19-bit sum.
module profile_acc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        unload,
    input  wire [18:0] shift_in,
    input  wire        even_valid,
    input  wire        even_sign,
    input  wire        odd_valid,
    input  wire        odd_sign,
    input  wire [9:0]  even_sample,
    input  wire [9:0]  odd_sample,
    input  wire [10:0] pair_sum,
    input  wire [10:0] pair_difference,
    output reg  [18:0] total
);

    // TERM SELECT
    // A sign bit of 1 adds the sample and 0 subtracts it, so one adder serves
    // every case: the pair sum or difference when both symbols count, else one sample.
    wire        both_valid;
    wire        same_sign;
    wire [10:0] magnitude;
    wire        negate;
    wire [18:0] addend;
    wire [18:0] sum;

    assign both_valid = even_valid & odd_valid;
    assign same_sign  = ~(even_sign ^ odd_sign);

    assign magnitude = both_valid ? (same_sign ? pair_sum : pair_difference) :
                       even_valid ? {even_sample[9], even_sample} :
                       odd_valid  ? {odd_sample[9], odd_sample} :
                       11'd0;

    assign negate = even_valid ? ~even_sign : (odd_valid & ~odd_sign);

    assign addend = {{8{magnitude[10]}}, magnitude} ^ {19{negate}};
    assign sum    = total + addend + {18'd0, negate};

    // ACCUMULATE OR SHIFT OUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 19'd0;
        end else if (unload) begin
            total <= shift_in;
        end else begin
            total <= sum;
        end
    end

endmodule
