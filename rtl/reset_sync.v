// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,    // combined functional reset
    input  wire rst_pad_n,   // pad reset, used alone in test mode
    input  wire test_mode,
    output wire rst_out_n
);

    reg  stage1;
    reg  stage2;
    wire rst_async_n;

    // Test mode takes the pad reset straight, so a scan shift never clears a chain.
    assign rst_async_n = test_mode ? rst_pad_n : rst_in_n;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? rst_pad_n : stage2;

endmodule
