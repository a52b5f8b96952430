// March C- memory BIST on all eight macros at once over the shared BIST bus.
module mbist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       bist_start,
    input  wire [7:0] bist_fail,

    output wire       bist_active,
    output wire       bist_hold,
    output reg        bist_enable,
    output reg        bist_mem_enable,
    output reg        bist_write,
    output reg        bist_read,
    output reg  [8:0] bist_address,
    output reg        bist_data,
    output reg        bist_clear,
    output reg        bist_busy,
    output reg        bist_done,
    output reg  [7:0] bist_pass
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    // UNIT GATE
    wire bist_clk;
    wire unit_enable;

    assign unit_enable = bist_busy | bist_start;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (gate_force),
        .gated_clk   (bist_clk)
    );

    // MARCH SEQUENCE
    // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
    // and up r0. Element 6 waits for the last compare and closes the run.
    // step[9:1] is the address count and step[0] the operation within it;
    // single-operation elements step by two.
    reg [2:0] element;
    reg [9:0] step;

    wire single;
    wire descending;
    wire inverted;
    wire draining;
    wire element_last;
    wire accept;
    wire capture;
    wire release_hold;
    wire finish;

    assign single       = (element == 3'd0) | (element == 3'd5);
    assign descending   = (element == 3'd3) | (element == 3'd4);
    assign inverted     = (element == 3'd2) | (element == 3'd4);
    assign draining     = (element == 3'd6);
    assign element_last = (&step[9:1]) & (single | step[0]);
    assign accept       = bist_start & ~bist_busy;

    // The last read reaches the wrappers' fail flags four cycles after it
    // leaves here, so the result is taken at drain step 4.
    assign capture      = draining & (step[2:0] == 3'd4);
    assign release_hold = draining & (step[2:0] == 3'd5);
    assign finish       = draining & (step[2:0] == 3'd6);

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            step    <= 10'd0;
        end else if (finish) begin
            element <= 3'd0;
            step    <= 10'd0;
        end else if (bist_busy) begin
            if (element_last) begin
                element <= element + 3'd1;
                step    <= 10'd0;
            end else begin
                step    <= step + {8'd0, single, ~single};
            end
        end
    end

    // BIST BUS
    wire operating;

    assign operating = bist_busy & ~draining;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable     <= 1'b0;
            bist_mem_enable <= 1'b0;
            bist_write      <= 1'b0;
            bist_read       <= 1'b0;
            bist_address    <= 9'd0;
            bist_data       <= 1'b0;
            bist_clear      <= 1'b0;
        end else begin
            bist_enable     <= bist_busy & ~(draining & step[2]);
            bist_mem_enable <= operating;
            bist_write      <= operating & (single ? (element == 3'd0) : step[0]);
            bist_read       <= operating & (single ? (element == 3'd5) : ~step[0]);
            bist_address    <= descending ? ~step[9:1] : step[9:1];
            bist_data       <= step[0] ^ inverted;
            bist_clear      <= accept;
        end
    end

    // HOLD WINDOW AND RESULT
    // The hold covers one cycle before bist_enable rises to one cycle after it falls.
    reg hold_window;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_window <= 1'b0;
            bist_busy   <= 1'b0;
            bist_done   <= 1'b0;
            bist_pass   <= 8'd0;
        end else if (accept) begin
            hold_window <= 1'b1;
            bist_busy   <= 1'b1;
            bist_done   <= 1'b0;
            bist_pass   <= 8'd0;
        end else begin
            if (capture) begin
                bist_pass <= ~bist_fail;
            end
            if (release_hold) begin
                hold_window <= 1'b0;
            end
            if (finish) begin
                bist_busy <= 1'b0;
                bist_done <= 1'b1;
            end
        end
    end

    assign bist_active = hold_window;
    assign bist_hold   = hold_window;

endmodule
