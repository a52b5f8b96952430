// Runs the top-level bench and records the chip's switching as VCD over a window of clk cycles.
module transient_harness;

    karibib_tb bench ();

    string   vcd_file;
    realtime from_ns;
    realtime to_ns;
    realtime opened_ns = -1.0;
    int      window_cycles = 0;

    always @(posedge bench.clk) begin
        if (opened_ns >= 0.0) begin
            window_cycles++;
        end
    end

    // The dump opens 1 ns after a rising clk edge, so that the values written at the opening never share a
    // time stamp with the changes of an edge. The run stops at the end of the window, before the bench's own
    // verdict, so the workload must have passed on the same netlist in its power run.
    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("from_ns=%f", from_ns) ||
            !$value$plusargs("to_ns=%f", to_ns)) begin
            $display("TRANSIENT FAIL: +vcd=, +from_ns= and +to_ns= are required");
            $finish;
        end
        if (to_ns <= from_ns) begin
            $display("TRANSIENT FAIL: window from %.3f ns to %.3f ns is empty", from_ns, to_ns);
            $finish;
        end
        // The bench reports joins at the entry its model has reached, which runs behind the pads.
        $display("TRANSIENT MODEL LAG %0d in_clk edges", bench.MODEL_LAG);
        #(from_ns);
        @(posedge bench.clk);
        #1;
        opened_ns = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
        #(to_ns - opened_ns);
        $display("TRANSIENT WINDOW from %0d ps to %0d ps, %0d clk cycles", longint'(opened_ns * 1000.0),
                 longint'($realtime * 1000.0), window_cycles);
        $dumpflush;
        $finish;
    end

endmodule
