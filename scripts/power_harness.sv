// Runs the top-level bench and records the chip's switching activity as SAIF.
module power_harness;

    localparam int RUN_LIMIT = 50000;   // clk cycles

    karibib_tb bench ();

    string   saif_file;
    bit      from_lock;
    bit      from_join;
    bit      recording = 0;
    realtime window_start;
    int      run_cycles = 0;
    int      window_cycles = 0;

    always @(posedge bench.clk) begin
        run_cycles++;
        if (recording) begin
            window_cycles++;
        end
    end

    // With +from_lock the SAIF opens when the bench's model raises STATUS.SEG_LOCK, which needs no net name of
    // the netlist and comes 39 cycles after the chip's own. The lock pad cannot be used, since it also waits
    // for field alignment, which these runs reach about 200 cycles before their end. Verilator still writes
    // the whole run as the duration, and saif_scope.tcl corrects it.
    initial begin
        if (!$value$plusargs("saif=%s", saif_file)) begin
            saif_file = "activity.saif";
        end
        from_lock = $test$plusargs("from_lock");
        from_join = $test$plusargs("from_join");
        if (from_lock) begin
            do begin
                @(posedge bench.clk);
            end while (bench.model == null || !bench.model.locked);
        end

        // With +from_join the window opens when the last lane of the start has joined, at the bench's
        // FIGURE join_done_ns.
        if (from_join) begin
            do begin
                @(posedge bench.clk);
            end while (bench.model == null || !bench.model.join_done);
        end
        window_start = $realtime;
        recording = 1;
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
    end

    // WINDOW REPORT
    final begin
        if (!recording) begin
            $display("POWER FAIL: SEG_LOCK never rose in %0d clk cycles", run_cycles);
        end else if (window_cycles == 0) begin
            $display("POWER FAIL: empty window at %.3f ns", window_start);
        end else if (run_cycles >= RUN_LIMIT) begin
            $display("POWER FAIL: run of %0d clk cycles, limit %0d", run_cycles, RUN_LIMIT);
        end else if (from_join) begin
            $display("POWER WINDOW from %0d ps, %0d of %0d clk cycles from the last join", longint'(window_start * 1000.0),
                     window_cycles, run_cycles);
        end else if (from_lock) begin
            $display("POWER WINDOW from %0d ps, %0d of %0d clk cycles from SEG_LOCK", longint'(window_start * 1000.0),
                     window_cycles, run_cycles);
        end else begin
            $display("POWER WINDOW from %0d ps, %0d of %0d clk cycles", longint'(window_start * 1000.0),
                     window_cycles, run_cycles);
        end
    end

endmodule
