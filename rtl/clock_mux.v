// Test-mode clock multiplexer.
module clock_mux (
    input  wire clk_function,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    sg13g2_mux2_1 u_cell (
        .A0 (clk_function),
        .A1 (clk_test),
        .S  (select_test),
        .X  (clk_out)
    );

endmodule
