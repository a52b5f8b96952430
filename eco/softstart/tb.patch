diff -ruN a/tb/eq_model.sv b/tb/eq_model.sv
--- a/tb/eq_model.sv
+++ b/tb/eq_model.sv
@@ -31,6 +31,12 @@
   localparam int RESTORE_SYMBOLS = 32;   // symbols whose products may see a partly restored set
   localparam int STATUS_SLACK  = 4;      // entry to a status bit or the lock pin
 
+  // soft start
+  localparam int JOIN_SPACING  = 4;      // S, symbols from one join slot to the next
+  localparam int JOIN_GROUP    = 3;      // lanes that may join at one slot
+  localparam int SEGMENT_SPAN  = 13;     // history positions a lane holds
+  localparam int FFE_JOIN_ORDER[FFE_LANE_MAX] = '{2, 3, 1, 4, 0, 5};
+
   // STATUS bits
   localparam int ST_SEG_LOCK     = 0;
   localparam int ST_FIELD_SEEN   = 1;
@@ -106,6 +112,7 @@
     int mu_dfe;
     int ffe_enable;
     int dfe_enable;
+    bit soft_start;         // release 1.2 join sequencer; 0 gives the release 1.1 equalizer
     int sync_threshold;
     int field_threshold;
     int reloc_margin;
@@ -153,9 +160,10 @@
     int  run_epoch;
     int  coef_ffe[FFE_TAPS];
     int  coef_dfe[DFE_TAP_MAX + 1];
-    int  history[FFE_TAPS + 2];
+    int  ffe_segment[FFE_LANE_MAX][SEGMENT_SPAN];   // FFE history positions 11 l to 11 l + 12
     bit  history_valid[FFE_TAPS + 2];
-    int  ref_history[DFE_TAP_MAX + 2];
+    int  dfe_segment[DFE_LANE_MAX][SEGMENT_SPAN];   // DFE history, one symbol behind its slot 8 shift
+    int  last_reference;                            // enters the DFE history with the next symbol
     int  error_1, error_2;
     bit  error_ok_1, error_ok_2;
     int  symbol_count;
@@ -163,6 +171,24 @@
     bit  aligned;
     longint symbols;
 
+    // JOIN SEQUENCER
+    int  core_ffe_enable;          // lane enables as the core sees them
+    int  core_dfe_enable;
+    int  pending_value[$];         // enable writes not yet past their window, {DFE, FFE}
+    int  pending_lo[$];
+    int  pending_hi[$];
+    int  recent_lo[$];             // windows of enable writes that already act on the core
+    int  recent_hi[$];
+    int  window_lo, window_hi;     // entries that may start the first symbol after the next enable write
+    bit  window_given;
+    int  run_symbol;               // n, symbols served in this run
+    int  requested_ffe, requested_dfe;
+    int  active_ffe, active_dfe;
+    int  join_log[$];              // {n, lane} of every join; FFE lanes 0 to 5, DFE lanes from 6
+    bit  join_done;                // every requested lane of this run is active
+    int  join_done_entry;
+    int  join_done_symbol;
+
     // last symbol, for the model-only runs
     int  last_centre;
     int  last_y;
@@ -229,8 +255,9 @@
 
     string ambiguity[$];
 
-    function new(int lanes);
+    function new(int lanes, bit with_soft_start = 1);
       dfe_lanes = lanes;
+      soft_start = with_soft_start;
       dfe_taps = 11 * lanes;
       make_pn();
       relocations_done = 0;
@@ -265,6 +292,14 @@
       mu_dfe = 13;
       ffe_enable = 6'h3f;
       dfe_enable = 22'h3fffff;
+      core_ffe_enable = ffe_enable;
+      core_dfe_enable = dfe_enable;
+      pending_value.delete();
+      pending_lo.delete();
+      pending_hi.delete();
+      recent_lo.delete();
+      recent_hi.delete();
+      window_given = 0;
       sync_threshold = 16'h0480;
       sync_threshold_before = 16'h0480;
       field_threshold = 16'h0fa0;
@@ -324,11 +359,15 @@
       running = 0;
       run_epoch = 0;
       centre_tap();
-      foreach (history[p]) begin
-        history[p] = 0;
-        history_valid[p] = 0;
-      end
-      foreach (ref_history[p]) ref_history[p] = 0;
+      foreach (history_valid[p]) history_valid[p] = 0;
+      foreach (ffe_segment[l, p]) ffe_segment[l][p] = 0;
+      foreach (dfe_segment[l, p]) dfe_segment[l][p] = 0;
+      last_reference = 0;
+      commit_enables(1 << 30);
+      recent_lo.delete();
+      recent_hi.delete();
+      end_run();
+      join_log.delete();
       error_1 = 0;
       error_2 = 0;
       error_ok_1 = 0;
@@ -406,15 +445,15 @@
           mu_dfe = data[7:4];
         end
         8'h03: begin
-          if (running && data[5:0] != ffe_enable) datapath_reg_change = index;
+          if (running && !soft_start && data[5:0] != ffe_enable) datapath_reg_change = index;
           ffe_enable = data[5:0];
         end
         8'h04: begin
-          if (running && data[15:0] != dfe_enable[15:0]) datapath_reg_change = index;
+          if (running && !soft_start && data[15:0] != dfe_enable[15:0]) datapath_reg_change = index;
           dfe_enable = (dfe_enable & 32'h3f0000) | data[15:0];
         end
         8'h05: begin
-          if (running && data[5:0] != dfe_enable[21:16]) datapath_reg_change = index;
+          if (running && !soft_start && data[5:0] != dfe_enable[21:16]) datapath_reg_change = index;
           dfe_enable = (dfe_enable & 32'hffff) | (data[5:0] << 16);
         end
         8'h06: begin
@@ -438,6 +477,7 @@
         end
         default: ;
       endcase
+      if (address >= 8'h03 && address <= 8'h05) enable_written(index);
       if (datapath_reg_change == index && running)
         amb($sformatf("register 0x%02h changed while the equalizer runs", address));
     endfunction
@@ -759,6 +799,131 @@
       end
     endfunction
 
+    // LANE ENABLE WRITES
+    // The bench gives the entries that may start the first symbol after the write reaches
+    // the core. Without it the register slack applies.
+    function void lane_enable_window(int lo, int hi);
+      window_lo = lo;
+      window_hi = hi;
+      window_given = 1;
+    endfunction
+
+    function void enable_written(int index);
+      int lo = window_given ? window_lo : index - REG_SLACK;
+      int hi = window_given ? window_hi : index + REG_SLACK;
+      window_given = 0;
+      if (!soft_start) begin
+        core_ffe_enable = ffe_enable;
+        core_dfe_enable = dfe_enable;
+        return;
+      end
+      pending_value.push_back((dfe_enable << 6) | ffe_enable);
+      pending_lo.push_back(lo);
+      pending_hi.push_back(hi);
+    endfunction
+
+    // A write acts on the core from the first entry of its window. The join sequencer takes the
+    // enables only at symbol 0 and at the slots, and a slot is exact unless the write may come
+    // within one symbol of the start of a slot symbol.
+    function void commit_enables(int index);
+      while (pending_value.size() > 0 && pending_lo[0] <= index) begin
+        int value = pending_value.pop_front();
+        int lo = pending_lo.pop_front();
+        int hi = pending_hi.pop_front();
+        core_ffe_enable = value & 6'h3f;
+        core_dfe_enable = value >> 6;
+        recent_lo.push_back(lo);
+        recent_hi.push_back(hi);
+      end
+    endfunction
+
+    function void check_enable_windows(int w);
+      while (recent_hi.size() > 0 && recent_hi[0] < w) begin
+        void'(recent_lo.pop_front());
+        void'(recent_hi.pop_front());
+      end
+      foreach (recent_hi[k])
+        if (recent_lo[k] <= w && run_symbol % JOIN_SPACING <= 1)
+          amb($sformatf("lane enable write may reach the core within one symbol of symbol %0d of the run", run_symbol));
+    endfunction
+
+    function void end_run();
+      run_symbol = 0;
+      requested_ffe = 0;
+      requested_dfe = 0;
+      active_ffe = 0;
+      active_dfe = 0;
+      join_done = 0;
+      join_done_entry = -1;
+      join_done_symbol = -1;
+    endfunction
+
+    // requested and active sets of symbol run_symbol, started by entry w
+    function void join_step(int w);
+      int room = JOIN_GROUP;
+      int built_dfe = (1 << dfe_lanes) - 1;
+      if (!soft_start) begin
+        requested_ffe = core_ffe_enable;
+        requested_dfe = core_dfe_enable & built_dfe;
+        active_ffe = requested_ffe;
+        active_dfe = requested_dfe;
+        return;
+      end
+      if (run_symbol == 0) begin
+        requested_ffe = core_ffe_enable;
+        requested_dfe = core_dfe_enable & built_dfe;
+        active_ffe = 0;
+        active_dfe = 0;
+        return;
+      end
+      if (run_symbol % JOIN_SPACING != 0) return;
+      requested_ffe = core_ffe_enable;
+      requested_dfe = core_dfe_enable & built_dfe;
+      active_ffe &= requested_ffe;
+      active_dfe &= requested_dfe;
+      for (int k = 0; k < FFE_LANE_MAX && room > 0; k++) begin
+        int lane = FFE_JOIN_ORDER[k];
+        if (requested_ffe[lane] && !active_ffe[lane]) begin
+          active_ffe[lane] = 1;
+          join_log.push_back((run_symbol << 8) | lane);
+          room--;
+        end
+      end
+      for (int lane = 0; lane < dfe_lanes && room > 0; lane++) begin
+        if (requested_dfe[lane] && !active_dfe[lane]) begin
+          active_dfe[lane] = 1;
+          join_log.push_back((run_symbol << 8) | (FFE_LANE_MAX + lane));
+          room--;
+        end
+      end
+      if (!join_done && active_ffe == requested_ffe && active_dfe == requested_dfe) begin
+        join_done = 1;
+        join_done_entry = w;
+        join_done_symbol = run_symbol;
+      end
+    endfunction
+
+    // highest lane in a set, -1 for none
+    function int last_lane(int lanes);
+      for (int lane = DFE_LANE_MAX - 1; lane >= 0; lane--) if (lanes[lane]) return lane;
+      return -1;
+    endfunction
+
+    // A segment shifts while its own lane or a later lane of its filter is requested. The
+    // shifting segments are always a prefix, so lane l - 1 still holds its old position 11 l - 1.
+    function void shift_histories(int ffe_sample);
+      int ffe_reach = last_lane(requested_ffe);
+      int dfe_reach = last_lane(requested_dfe);
+      for (int lane = ffe_reach; lane >= 0; lane--) begin
+        for (int p = SEGMENT_SPAN - 1; p > 0; p--) ffe_segment[lane][p] = ffe_segment[lane][p - 1];
+        ffe_segment[lane][0] = (lane == 0) ? ffe_sample : ffe_segment[lane - 1][10];
+      end
+      for (int lane = dfe_reach; lane >= 0; lane--) begin
+        for (int p = SEGMENT_SPAN - 1; p > 0; p--) dfe_segment[lane][p] = dfe_segment[lane][p - 1];
+        dfe_segment[lane][0] = (lane == 0) ? last_reference : dfe_segment[lane - 1][10];
+      end
+    endfunction
+
     // EQUALIZER SYMBOL for the entry that has just been written
     function void symbol(int w);
       int r, c, y, total, decision, reference_level, err;
@@ -779,11 +944,10 @@
       end
 
       r = w - read_delay;
-      for (int p = FFE_TAPS + 1; p > 0; p--) begin
-        history[p] = history[p - 1];
-        history_valid[p] = history_valid[p - 1];
-      end
-      history[0] = sample[r & RING_MASK];
+      if (soft_start) check_enable_windows(w);
+      join_step(w);
+      shift_histories(sample[r & RING_MASK]);
+      for (int p = FFE_TAPS + 1; p > 0; p--) history_valid[p] = history_valid[p - 1];
       history_valid[0] = valid[r & RING_MASK];
       c = r - 32;
 
@@ -819,18 +983,18 @@
       // filter
       total = 0;
       for (int lane = 0; lane < FFE_LANE_MAX; lane++) begin
-        if (ffe_enable[lane]) begin
+        if (active_ffe[lane]) begin
           int acc = 0;
           for (int k = 11 * lane; k < 11 * lane + 11 && k < FFE_TAPS; k++)
-            acc += coef_ffe[k] * history[k];
+            acc += coef_ffe[k] * ffe_segment[lane][k - 11 * lane];
           total += acc >>> 10;
         end
       end
       for (int lane = 0; lane < dfe_lanes; lane++) begin
-        if (dfe_enable[lane]) begin
+        if (active_dfe[lane]) begin
           int acc = 0;
           for (int k = 11 * lane + 1; k <= 11 * lane + 11; k++)
-            acc += (coef_dfe[k] * ref_history[k - 1]) * 64;
+            acc += (coef_dfe[k] * dfe_segment[lane][k - 1 - 11 * lane]) * 64;
           total += acc >>> 10;
         end
       end
@@ -851,15 +1015,15 @@
                              (index >= restore_lo && index <= restore_hi)))
           amb("LMS update while a coefficient save or restore may run");
         for (int lane = 0; lane < FFE_LANE_MAX; lane++) begin
-          if (ffe_enable[lane]) begin
+          if (active_ffe[lane]) begin
             for (int k = 11 * lane; k < 11 * lane + 11 && k < FFE_TAPS; k++)
-              coef_ffe[k] = sat(coef_ffe[k] + lms_delta(error_2 * history[k + 2], mu_ffe), 16);
+              coef_ffe[k] = sat(coef_ffe[k] + lms_delta(error_2 * ffe_segment[lane][k + 2 - 11 * lane], mu_ffe), 16);
           end
         end
         for (int lane = 0; lane < dfe_lanes; lane++) begin
-          if (dfe_enable[lane]) begin
+          if (active_dfe[lane]) begin
             for (int k = 11 * lane + 1; k <= 11 * lane + 11; k++)
-              coef_dfe[k] = sat(coef_dfe[k] + lms_delta(error_2 * 64 * ref_history[k + 1], mu_dfe), 16);
+              coef_dfe[k] = sat(coef_dfe[k] + lms_delta(error_2 * 64 * dfe_segment[lane][k + 1 - 11 * lane], mu_dfe), 16);
           end
         end
       end
@@ -867,8 +1031,8 @@
       error_ok_2 = error_ok_1;
       error_1 = err;
       error_ok_1 = ok;
-      for (int p = DFE_TAP_MAX + 1; p > 0; p--) ref_history[p] = ref_history[p - 1];
-      ref_history[0] = reference_level;
+      last_reference = reference_level;
+      run_symbol++;
 
       // decision into the output buffer
       begin
@@ -964,9 +1128,11 @@
       tracker(index);
       if (profile_running && index == profile_field + PROFILE_FIRST) run_profile(profile_field);
 
+      commit_enables(index);
       run_now = locked && written >= read_delay + 64;
       if (run_now && !running) begin
         run_epoch++;
+        end_run();
         if (near(index, datapath_reg_change)) amb("register written as the equalizer starts");
       end
 
@@ -975,6 +1141,7 @@
       // replaces whatever its LMS update wrote.
       if (running) symbol(index);
       if (lock_before && !locked) centre_tap();
+      if (running && !run_now) end_run();
       running = run_now;
 
       // push towards the output FIFO
diff -ruN a/tb/karibib_tb.sv b/tb/karibib_tb.sv
--- a/tb/karibib_tb.sv
+++ b/tb/karibib_tb.sv
@@ -17,6 +17,12 @@
   localparam int  BIST_SLACK     = 6;        // edges
   localparam int  ID_VALUE       = 16'h4b45;
   localparam real RELEASE_PHASE_NS = 40.0;
+  localparam real WRITE_PHASE_NS = 70.0;     // 32nd spi_sclk rise of a timed write after its in_clk edge
+  localparam int  WRITE_CYCLES_MIN  = 1;     // clk cycles from the 32nd spi_sclk rise to the register
+  localparam int  WRITE_CYCLES_MAX  = 8;
+  localparam int  SYMBOL_CYCLES_MIN = 1;     // clk cycles from the in_clk edge of an entry to its symbol
+  localparam int  SYMBOL_CYCLES_MAX = 7;
+  localparam int  ERROR_WINDOW   = 832;      // symbols of the convergence window
 
   // PADS
   logic [9:0] in_sample = '0;
@@ -65,6 +71,7 @@
   string     test_name;
   test_plan  plan;
   eq_model   model;
+  eq_model   shadow;                   // the same equalizer without soft start
   vsb_stream stream;
   real       clk_period = 8.333;
   real       in_period = IN_CLK_NS;
@@ -88,6 +95,7 @@
   bit  lock_at[HISTORY];
   bit  out_valid_at[HISTORY];
   realtime out_edge_time[HISTORY];
+  realtime in_edge_time[HISTORY];
 
   // register file as written
   int  reg_shadow[128];
@@ -102,6 +110,7 @@
   int  effect_edge[$];
   int  effect_address[$];
   int  effect_data[$];
+  realtime effect_time[$];
 
   // deferred SPI read checks
   int  check_address[$];
@@ -199,6 +208,7 @@
   initial forever begin
     @(posedge in_clk);
     edge_count++;
+    in_edge_time[edge_count % HISTORY] = $realtime;
     epoch_at[edge_count % HISTORY] = epoch_id;
     note_input_gap(edge_count);
     run_model(edge_count - MODEL_LAG);
@@ -226,14 +236,18 @@
     while (effect_edge.size() > 0 && effect_edge[0] <= up_to_edge) begin
       int address = effect_address.pop_front();
       int data = effect_data.pop_front();
+      realtime write_time = effect_time.pop_front();
       void'(effect_edge.pop_front());
+      if (address >= 8'h03 && address <= 8'h05) enable_window(write_time);
       if (address == 8'h0a) begin
         int lag = data & 10'h3ff;
         int index = model.now();
         if (lag >= 512) lag -= 1024;
         model.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
+        shadow.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
       end else begin
         model.write_register(address, data);
+        shadow.write_register(address, data);
       end
     end
   endfunction
@@ -242,11 +256,18 @@
     if (edge_number < 1) return;
     if (datapath_active && edge_number >= origin && epoch_at[edge_number % HISTORY] == epoch_id) begin
       apply_effects(edge_number);
+      waiting_before = $countones({model.requested_ffe ^ model.active_ffe, model.requested_dfe ^ model.active_dfe});
       model.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
+      shadow.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
+      shadow.ambiguity.delete();
+      note_errors();
+      note_joins();
       if (model.locked) ever_locked = 1;
       if (model_was_locked && !model.locked) begin
         lock_losses++;
         lock_loss_edge = edge_number;
+        waiting_at_loss = waiting_before;
+        $display("entry %0d: segment lock lost with %0d lanes waiting to join", model.now(), waiting_at_loss);
       end
       check_lock_time();
       model_was_locked = model.locked;
@@ -285,6 +306,90 @@
     if (test_name == "full_load" || test_name == "partial_load") $display("FIGURE seg_lock_ns %.3f", $realtime);
   end
 
+  // SOFT START
+  // The last lane of the first start has joined, seen on the same clk edge rule as the lock.
+  initial begin
+    do @(posedge clk); while (model == null || !model.join_done);
+    if (test_name == "full_load" || test_name == "partial_load") $display("FIGURE join_done_ns %.3f", $realtime);
+  end
+
+  // The entries that may start the first symbol after an enable write reaches the core, from the
+  // register's delay behind the 32nd spi_sclk rise and a symbol's start behind its in_clk edge.
+  function automatic realtime edge_time(int edge_number);
+    if (edge_number <= edge_count) return in_edge_time[edge_number % HISTORY];
+    return in_edge_time[edge_count % HISTORY] + (edge_number - edge_count) * in_period;
+  endfunction
+
+  function automatic void enable_window(realtime write_time);
+    int first = -1;
+    int last = -1;
+    int edge_number = edge_count - 8;
+    while (edge_number > 1 && edge_time(edge_number) > write_time - 2 * in_period) edge_number--;
+    for (int e = edge_number; last < 0; e++) begin
+      if (first < 0 && edge_time(e) + SYMBOL_CYCLES_MAX * clk_period > write_time + WRITE_CYCLES_MIN * clk_period)
+        first = e;
+      if (edge_time(e) + SYMBOL_CYCLES_MIN * clk_period > write_time + WRITE_CYCLES_MAX * clk_period) last = e;
+    end
+    model.lane_enable_window(first - origin, last - origin);
+    shadow.lane_enable_window(first - origin, last - origin);
+  endfunction
+
+  // joins of the model, printed for the run log
+  int  joins_printed = 0;
+  int  waiting_before = 0;
+  int  waiting_at_loss = 0;
+  int  stops_in_start = 0;             // soft resets and BIST starts that ended a start
+
+  function automatic void note_joins();
+    string text = "";
+    int symbol_number = 0;
+    if (joins_printed > model.join_log.size()) joins_printed = 0;
+    while (joins_printed < model.join_log.size()) begin
+      int item = model.join_log[joins_printed];
+      int lane = item & 8'hff;
+      symbol_number = item >> 8;
+      text = {text, (lane < FFE_LANE_MAX) ? $sformatf(" FFE %0d", lane) : $sformatf(" DFE %0d", lane - FFE_LANE_MAX)};
+      joins_printed++;
+    end
+    if (text != "") $display("entry %0d: symbol %0d of the run, joined%s", model.now(), symbol_number, text);
+  endfunction
+
+  // CONVERGENCE
+  // Squared errors of the last symbols served, by both models on the same entries.
+  int  error_power[ERROR_WINDOW];
+  int  error_power_shadow[ERROR_WINDOW];
+  bit  error_counted[ERROR_WINDOW];
+  int  errors_noted = 0;
+
+  function automatic void note_errors();
+    int slot = errors_noted % ERROR_WINDOW;
+    if (!model.symbol_done) return;
+    error_counted[slot] = model.last_centre_valid;
+    error_power[slot] = model.last_error * model.last_error;
+    error_power_shadow[slot] = shadow.last_error * shadow.last_error;
+    errors_noted++;
+  endfunction
+
+  // Every run that locks ends converged: over its last 832 symbols the error energy with soft
+  // start is at most 1/8 above the energy of the same equalizer without it.
+  function automatic void check_convergence();
+    longint energy = 0;
+    longint energy_shadow = 0;
+    int counted = 0;
+    if (!model.locked || errors_noted < ERROR_WINDOW) return;
+    for (int k = 0; k < ERROR_WINDOW; k++) begin
+      if (!error_counted[k]) continue;
+      energy += error_power[k];
+      energy_shadow += error_power_shadow[k];
+      counted++;
+    end
+    $display("convergence: error energy %0d with soft start, %0d without (ratio %.4f), over %0d valid symbols of the last %0d",
+             energy >>> 16, energy_shadow >>> 16, real'(energy) / real'(energy_shadow + 1), counted, ERROR_WINDOW);
+    if (counted == 0) fail("no valid symbol in the convergence window");
+    else if (8 * energy > 9 * energy_shadow + 8 * 65536)
+      fail($sformatf("error energy %0d with soft start against %0d without", energy >>> 16, energy_shadow >>> 16));
+  endfunction
+
   // relocation events of the model, printed for the run log
   int  moves_seen = 0;
   int  restores_seen = 0;
@@ -397,6 +502,7 @@
 
   // SPI
   int frame_first_edge, frame_sample_edge, frame_end_edge;
+  realtime frame_end_time;
   bit frame_resets_datapath = 0;
 
   task automatic spi_frame(input int bits, input logic [31:0] word, output logic [31:0] miso_word);
@@ -410,6 +516,7 @@
       if (k < 32) miso_word[31 - k] = spi_miso;
       if (k == 7) frame_first_edge = edge_count;
       if (k == 31) frame_end_edge = edge_count;
+      if (k == 31) frame_end_time = $realtime;
       // the pads may leave a soft reset's outputs before the frame task returns
       if (k == 31 && frame_resets_datapath) out_ignore_until = edge_count + OUT_SETTLE;
       #(SCLK_HALF_NS);
@@ -474,6 +581,17 @@
     #(wait_ns);
   endtask
 
+  // A timed write ends WRITE_PHASE_NS after an in_clk edge, so that the entries whose symbols may
+  // come first after it are the second and third after that edge.
+  task automatic align_write();
+    real frame_to_edge = 150.0 + 31.0 * 2.0 * SCLK_HALF_NS + SCLK_HALF_NS;
+    real wait_ns;
+    @(posedge in_clk);
+    wait_ns = WRITE_PHASE_NS - frame_to_edge;
+    while (wait_ns < 0.0) wait_ns += in_period;
+    #(wait_ns);
+  endtask
+
   task automatic spi_write(int address, int data, int bits = 32);
     logic [31:0] miso_word;
     bit started_in_reset = !rst_n;
@@ -601,6 +719,7 @@
     effect_edge.push_back(edge_number);
     effect_address.push_back(address);
     effect_data.push_back(data);
+    effect_time.push_back(frame_end_time);
   endfunction
 
   function automatic void register_written(int address, int data, int edge_number);
@@ -625,7 +744,9 @@
   function automatic void hold_datapath(int edge_number);
     apply_effects(1 << 30);
     check_reads(1);
+    if (model.running && !model.join_done) stops_in_start++;
     model.reset_datapath();
+    shadow.reset_datapath();
     model_was_locked = 0;
     datapath_active = 0;
     datapath_held = 1;
@@ -639,6 +760,8 @@
     origin = first_edge;
     new_stream(first_edge);
     model.reset_datapath();
+    shadow.reset_datapath();
+    errors_noted = 0;
     model_was_locked = 0;
     lock_seen_epoch = 0;
     datapath_active = 1;
@@ -673,7 +796,9 @@
     effect_edge.delete();
     effect_address.delete();
     effect_data.delete();
+    effect_time.delete();
     model.reset_all();
+    shadow.reset_all();
     model_was_locked = 0;
     reset_shadow();
     bist_reset();
@@ -788,6 +913,11 @@
       ACT_BIST_WAIT: wait_bist();
       ACT_CS_ABORT: spi_write(action.address, action.data, 20);
       ACT_REGISTER_MAP: register_map();
+      ACT_PART_END: end_part();
+      ACT_TIMED_WRITE: begin
+        align_write();
+        write_check(action.address, action.data);
+      end
       ACT_EXPECT: begin
         read_check(action.address);
         if ((last_read & action.mask) != (action.data & action.mask))
@@ -894,14 +1024,30 @@
 
   // RUN
   task automatic finish_run();
-    real rate;
     check_reads(1);
     $display("model: %0d entries, locked %0d, aligned %0d, D %0d, symbols %0d", model.written, model.locked,
              model.aligned, model.read_delay, model.symbols);
-    case (test_name)
+    part_checks();
+    if (model.join_done_symbol >= 0)
+      $display("last join of the run at symbol %0d, entry %0d", model.join_done_symbol, model.join_done_entry);
+    $display("run %s: %0d outputs checked, %0d valid (%0d at the symbol limits), %0d register reads, %0d latency measurements, %0d relocations done, %0d restored",
+             test_name, outputs_checked, valid_outputs, clamped_outputs, reads_checked, latency_count,
+             model.relocations_done, model.relocations_restored);
+    if (!failed) $display("BENCH PASS");
+    else $display("BENCH FAIL: %0d checks failed", failure_count);
+    $finish;
+  endtask
+
+  // end checks of the test that the current epoch belongs to
+  function automatic void part_checks();
+    string part = plan.part_name(plan_epoch);
+    real rate;
+    case (part)
       "full_load", "partial_load": begin
         if (valid_outputs < 500) fail($sformatf("only %0d valid outputs", valid_outputs));
         if (!model.aligned) fail("model never aligned to a field sync");
+        if (model.join_done_symbol != ((part == "full_load") ? 6 : 3) * JOIN_SPACING)
+          fail($sformatf("the start ended at symbol %0d", model.join_done_symbol));
       end
       "idle": begin
         if (valid_outputs != 0 || ever_locked) fail("idle run locked or produced valid outputs");
@@ -928,7 +1074,7 @@
       end
       "resets", "bist_idle", "bist_traffic": begin
         if (valid_outputs_epoch < 200) fail($sformatf("only %0d valid outputs after the last reset", valid_outputs_epoch));
-        if (test_name != "resets" && !bist_passed) fail("BIST result not read");
+        if (part != "resets" && !bist_passed) fail("BIST result not read");
       end
       "latency": begin : latency_end
         int delays[] = '{1000, 100, 484, 1850, 1466};
@@ -945,15 +1091,34 @@
         if (adapted_moves < 4 || adapted_restores < 1)
           fail($sformatf("%0d moves and %0d restores with LMS on", adapted_moves, adapted_restores));
       end
+      "join_relock", "enable_writes", "start_stops": begin
+        if (valid_outputs_epoch < 500) fail($sformatf("only %0d valid outputs in the last run", valid_outputs_epoch));
+        if (part == "join_relock" && lock_losses != 1) fail($sformatf("lock lost %0d times", lock_losses));
+        if (part == "join_relock" && waiting_at_loss == 0) fail("no lane was waiting to join when lock was lost");
+        if (part == "start_stops" && !bist_passed) fail("BIST result not read");
+        if (part == "start_stops" && stops_in_start != 2)
+          fail($sformatf("%0d of the soft reset and the BIST start came during a start", stops_in_start));
+      end
       default: ;
     endcase
-    $display("run %s: %0d outputs checked, %0d valid (%0d at the symbol limits), %0d register reads, %0d latency measurements, %0d relocations done, %0d restored",
-             test_name, outputs_checked, valid_outputs, clamped_outputs, reads_checked, latency_count,
-             model.relocations_done, model.relocations_restored);
-    if (!failed) $display("BENCH PASS");
-    else $display("BENCH FAIL: %0d checks failed", failure_count);
-    $finish;
-  endtask
+    check_convergence();
+  endfunction
+
+  // A part of a run of several ends with its own checks, and the counters they read start again.
+  function automatic void end_part();
+    $display("part %s of run %s ends", plan.part_name(plan_epoch), test_name);
+    part_checks();
+    valid_outputs = 0;
+    ever_locked = 0;
+    lock_losses = 0;
+    valid_after_loss = 0;
+    waiting_at_loss = 0;
+    stops_in_start = 0;
+    bist_passed = 0;
+    adapted_moves = 0;
+    adapted_restores = 0;
+    latency_by_delay.delete();
+  endfunction
 
   initial begin
     int limit_edges;
@@ -965,7 +1130,9 @@
     void'($value$plusargs("seed=%d", seed));
     plan = new(test_name);
     if (plan.end_position == 1000 && test_name != "spi") fail($sformatf("unknown test %s", test_name), 1);
+    if (plan.unknown) fail($sformatf("unknown test in %s", test_name), 1);
     model = new(DFE_LANE_COUNT);
+    shadow = new(DFE_LANE_COUNT, 0);
     reset_shadow();
     bist_reset();
 
diff -ruN a/tb/test_plan.sv b/tb/test_plan.sv
--- a/tb/test_plan.sv
+++ b/tb/test_plan.sv
@@ -16,6 +16,8 @@
     ACT_CS_ABORT,       // a write frame cut short by spi_cs_n
     ACT_REGISTER_MAP,   // the register map checks of the spi run
     ACT_EXPECT,         // SPI read held to a value that the specification fixes
+    ACT_TIMED_WRITE,    // ACT_WRITE whose frame ends at a set phase of in_clk
+    ACT_PART_END,       // end checks of one part of a run of several
     ACT_END
   } action_kind_t;
 
@@ -67,6 +69,23 @@
   localparam int ERR_RELOCK        = 80 + 15 * 832;    // fourth sync after the return
   localparam int ERR_END           = ERR_RELOCK + 1300;
 
+  // soft start runs: the lock on the fourth sync at 80 starts a run whose symbol 0 is
+  // entry 2580, and a timed write at position p is first seen by the symbol of entry
+  // p + 71 or p + 72, run symbols 2 and 3 of a group of four when p is 3 modulo 4
+  localparam int FIRST_SYMBOL      = 80 + 3 * SEGMENT + 4;
+  localparam int TIMED_WRITE_ENTRIES = 71;
+  localparam int JOIN_START_WRITE  = FIRST_SYMBOL + 6 - TIMED_WRITE_ENTRIES;    // taken at slot 8
+  localparam int JOIN_PARTIAL[4]   = '{3999, 4199, 4499, 4699};
+  localparam int JOIN_END          = 6000;
+  localparam int RELOCK_PARTIAL[2] = '{3199, 3399};
+  localparam int RELOCK_LOST       = 80 + 11 * SEGMENT + 3;                   // entry that decides the loss
+  localparam int RELOCK_JOIN_WRITE = RELOCK_LOST - 5 - TIMED_WRITE_ENTRIES;     // taken at the last slot before it
+  localparam int RELOCK_LOCK       = 80 + 14 * SEGMENT + 3;                   // third sync after the return
+  localparam int RELOCK_FIRST      = RELOCK_LOCK + 1;
+  localparam int RELOCK_END        = RELOCK_LOCK + 1300;
+  localparam int RELOCK_START_WRITE = RELOCK_FIRST + 10 - TIMED_WRITE_ENTRIES;  // taken at slot 12
+  localparam int STOP_IN_START     = FIRST_SYMBOL + 10 - 72;                   // a frame that acts near symbol 10
+
   class plan_action;
     int epoch;
     int position;
@@ -87,6 +106,10 @@
     int    end_position;       // position in the last epoch where the run ends
     int    epochs;
     plan_action actions[$];
+    string parts[$];           // tests of the run, in order, each from a reset
+    int    part_first[$];      // first epoch of each
+    int    base;               // first epoch of the part being built
+    bit    unknown;
 
     function new(string test_name);
       name = test_name;
@@ -96,12 +119,49 @@
       slow_to = 0;
       slow_cycles = 0;
       epochs = 1;
-      build_actions();
+      unknown = 0;
+
+      // A run of several tests takes them one after the other, each ended by its own checks and
+      // an rst_n pulse, and each with its own epochs, positions and streams. The register map of
+      // spi starts epochs that its plan does not list, so spi can only be the last part.
+      split_names(test_name);
+      foreach (parts[k]) begin
+        base = (k == 0) ? 0 : epochs;
+        part_first.push_back(base);
+        build_actions(parts[k]);
+        if (k + 1 < parts.size()) begin
+          add(epochs - 1 - base, end_position, ACT_PART_END);
+          add(epochs - 1 - base, end_position, ACT_RESET);
+        end
+      end
+    endfunction
+
+    function void split_names(string text);
+      int start = 0;
+      for (int k = 0; k <= text.len(); k++) begin
+        if (k == text.len() || text[k] == ",") begin
+          parts.push_back(text.substr(start, k - 1));
+          start = k + 1;
+        end
+      end
+    endfunction
+
+    // the part that an epoch belongs to, and its epoch within that part
+    function int part_index(int epoch);
+      int index = 0;
+      foreach (part_first[k])
+        if (part_first[k] <= epoch) index = k;
+      return index;
+    endfunction
+
+    function string part_name(int epoch);
+      return parts[part_index(epoch)];
     endfunction
 
     function void add(int epoch, int position, action_kind_t kind, int address = 0, int data = 0,
                       int mask = 16'hffff, string note = "");
       plan_action item = new;
+      epoch += base;
       item.epoch = epoch;
       item.position = position;
       item.kind = kind;
@@ -133,7 +193,9 @@
 
     // No stream has a gap where the equalizer starts, because the first entry it
     // serves and the zero DFE history before that symbol must be seen at the pads.
-    function vsb_stream stream_for(int epoch, int unsigned seed);
+    function vsb_stream stream_for(int run_epoch, int unsigned seed);
+      string name = part_name(run_epoch);
+      int epoch = run_epoch - part_first[part_index(run_epoch)];
       vsb_stream stream = new(seed + 101 * epoch);
       stream.noise_sigma = 4 * 1024;
       case (name)
@@ -229,6 +291,23 @@
             add_save_gap(stream, REL_ADAPTED[k], REL_ADAPTED_DELAY[k], REL_ADAPTED_LEAD[k]);
           add_restore_gap(stream, REL_RESTORE, 1300, 916);
         end
+        "enable_writes", "join_relock": begin
+          // echoes in most lanes, so that a lane that joins late or leaves shows at the pads
+          stream.add_phase(-100000, '{0, -12, -25, 20, 45, 70, 95, 120}, '{15565, 1311, 655, 1311, 819, 655, 655, 492});
+          stream.lock_by_fourth = 1;
+          if (name == "join_relock") begin
+            // no field sync in the segments of the relock, whose repair cannot move a PN511 stretch
+            stream.field_period = 6;
+            stream.add_phase(ERR_SIGNAL_OFF, '{}, '{});
+            stream.add_phase(ERR_SIGNAL_BACK, '{0, -12, -25, 20, 45, 70, 95, 120},
+                             '{15565, 1311, 655, 1311, 819, 655, 655, 492});
+            stream.repair_windows.push_back((RELOCK_LOCK - stream.sync_position) / SEGMENT - 2);
+          end
+        end
+        "start_stops": begin
+          stream.add_phase(-100000, '{0, -12, 20, 60}, '{15565, 1966, 2458, 1229});
+          stream.lock_by_fourth = 1;
+        end
         default: begin
           stream.add_phase(-100000, '{0}, '{16384});
         end
@@ -266,7 +345,7 @@
 
     // ACTIONS
 
-    function void build_actions();
+    function void build_actions(string name);
       case (name)
         "full_load": begin
           add(0, 200, ACT_STATUS);
@@ -426,7 +505,49 @@
           add(0, REL_END - 500, ACT_STATUS);
           end_position = REL_END;
         end
-        default: end_position = 1000;
+        "enable_writes": begin
+          // FFE lane 4 leaves at slot 8 of the start and comes back, then the lanes go down to
+          // the partial-load set and back to all ones, each write taken at a known slot
+          add(0, JOIN_START_WRITE, ACT_TIMED_WRITE, 8'h03, 16'h002f);
+          add(0, 2799, ACT_TIMED_WRITE, 8'h03, 16'h003f);
+          add(0, JOIN_PARTIAL[0], ACT_TIMED_WRITE, 8'h03, 16'h000c);
+          add(0, JOIN_PARTIAL[1], ACT_TIMED_WRITE, 8'h04, 16'h003f);
+          add(0, JOIN_PARTIAL[2], ACT_TIMED_WRITE, 8'h03, 16'h003f);
+          add(0, JOIN_PARTIAL[3], ACT_TIMED_WRITE, 8'h04, 16'h0fff);
+          add(0, JOIN_END - 500, ACT_STATUS);
+          end_position = JOIN_END;
+        end
+        "join_relock": begin
+          // Partial load before the signal stops. FFE lanes 1, 4 and 0 join at the last slot
+          // before the loss and lane 5 never does. The relock starts with LMS on, since the
+          // histories hold valid entries, and a write in that start adds DFE lanes 6 to 11.
+          add(0, RELOCK_PARTIAL[0], ACT_TIMED_WRITE, 8'h03, 16'h000c);
+          add(0, RELOCK_PARTIAL[1], ACT_TIMED_WRITE, 8'h04, 16'h003f);
+          add(0, RELOCK_JOIN_WRITE, ACT_TIMED_WRITE, 8'h03, 16'h003f);
+          add(0, RELOCK_START_WRITE, ACT_TIMED_WRITE, 8'h04, 16'h0fff);
+          add(0, ERR_SIGNAL_BACK + 100, ACT_STATUS);
+          add(0, RELOCK_END - 500, ACT_STATUS);
+          end_position = RELOCK_END;
+        end
+        "start_stops": begin
+          // A soft reset and a BIST start inside the start, and a lane enable write as the
+          // first access after each. DFE lane 5 stays off in the last run, so that a write
+          // lost after BIST leaves the echo at 60 uncancelled.
+          add(0, STOP_IN_START, ACT_SOFT_RESET);
+          add(0, STOP_IN_START, ACT_SOFT_RELEASE);
+          add(1, -8, ACT_WRITE, 8'h03, 16'h001e);
+          add(1, -8, ACT_WRITE, 8'h04, 16'h00f0);
+          add(1, STOP_IN_START, ACT_BIST);
+          add(1, STOP_IN_START, ACT_BIST_WAIT);
+          add(2, -8, ACT_WRITE, 8'h04, 16'h0fdf);
+          add(2, -8, ACT_WRITE, 8'h03, 16'h003f);
+          add(2, 3500, ACT_STATUS);
+          end_position = 4100;
+        end
+        default: begin
+          end_position = 1000;
+          unknown = 1;
+        end
       endcase
     endfunction
 
