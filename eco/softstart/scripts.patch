--- a/scripts/power_harness.sv
+++ b/scripts/power_harness.sv
@@ -7,6 +7,7 @@
 
     string   saif_file;
     bit      from_lock;
+    bit      from_join;
     bit      recording = 0;
     realtime window_start;
     int      run_cycles = 0;
@@ -28,11 +29,20 @@
             saif_file = "activity.saif";
         end
         from_lock = $test$plusargs("from_lock");
+        from_join = $test$plusargs("from_join");
         if (from_lock) begin
             do begin
                 @(posedge bench.clk);
             end while (bench.model == null || !bench.model.locked);
         end
+
+        // With +from_join the window opens when the last lane of the start has joined, at the bench's
+        // FIGURE join_done_ns.
+        if (from_join) begin
+            do begin
+                @(posedge bench.clk);
+            end while (bench.model == null || !bench.model.join_done);
+        end
         window_start = $realtime;
         recording = 1;
         $dumpfile(saif_file);
@@ -47,6 +57,9 @@
             $display("POWER FAIL: empty window at %.3f ns", window_start);
         end else if (run_cycles >= RUN_LIMIT) begin
             $display("POWER FAIL: run of %0d clk cycles, limit %0d", run_cycles, RUN_LIMIT);
+        end else if (from_join) begin
+            $display("POWER WINDOW from %0d ps, %0d of %0d clk cycles from the last join", longint'(window_start * 1000.0),
+                     window_cycles, run_cycles);
         end else if (from_lock) begin
             $display("POWER WINDOW from %0d ps, %0d of %0d clk cycles from SEG_LOCK", longint'(window_start * 1000.0),
                      window_cycles, run_cycles);
