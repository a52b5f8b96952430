// Self-checking top-level testbench of karibib against the reference model.
`timescale 1ns/1ps

module karibib_tb;
  import eq_model_pkg::*;
  import vsb_stream_pkg::*;
  import test_plan_pkg::*;

`ifdef BENCH_DFE_LANES
  localparam int  DFE_LANE_COUNT = `BENCH_DFE_LANES;
`else
  localparam int  DFE_LANE_COUNT = 12;
`endif
  localparam real IN_CLK_NS      = 92.9;
  localparam real SCLK_HALF_NS   = 100.0;
  localparam int  HISTORY        = 1 << 17;
  localparam int  MODEL_LAG      = 4;        // edges the model runs behind the pads
  localparam int  OUT_SETTLE     = 6;        // edges for a datapath reset to reach the pads
  localparam int  READ_LAG       = 6;        // entries between the pads and the state an SPI read sees
  localparam int  BIST_CYCLES    = 5128;
  localparam int  BIST_SLACK     = 6;        // edges
  localparam int  ID_VALUE       = 16'h4b45;
  localparam real RELEASE_PHASE_NS = 40.0;
  localparam real WRITE_PHASE_NS = 70.0;     // 32nd spi_sclk rise of a timed write after its in_clk edge
  localparam real REQUEST_PHASE_NS = 10.0;   // the same for a timed relocation request
  localparam int  WRITE_CYCLES_MIN  = 1;     // clk cycles from the 32nd spi_sclk rise to the register
  localparam int  WRITE_CYCLES_MAX  = 8;
  localparam int  SYMBOL_CYCLES_MIN = 1;     // clk cycles from the in_clk edge of an entry to its symbol
  localparam int  SYMBOL_CYCLES_MAX = 7;
  localparam int  ERROR_WINDOW   = 832;      // symbols of the convergence window
  localparam real OUT_VALID_NS   = 42.0;     // outputs valid before the next out_clk edge

  // PADS
  logic [9:0] in_sample = '0;
  logic       in_valid = 1'b0;
  logic       in_clk = 1'b0;
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [7:0] out_symbol;
  wire        out_seg_sync;
  wire        out_field_sync;
  wire        out_valid;
  wire        out_clk;
  wire        lock;
  wire        spi_miso;
  wire  [3:0] scan_out;

  karibib dut (
    .in_sample      (in_sample),
    .in_valid       (in_valid),
    .in_clk         (in_clk),
    .out_symbol     (out_symbol),
    .out_seg_sync   (out_seg_sync),
    .out_field_sync (out_field_sync),
    .out_valid      (out_valid),
    .out_clk        (out_clk),
    .clk            (clk),
    .rst_n          (rst_n),
    .lock           (lock),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Builds of other lane counts, outside the sign-off's runs, define BENCH_DFE_LANES.
`ifdef BENCH_DFE_LANES
  defparam dut.DFE_LANES = DFE_LANE_COUNT;
`endif

  // RUN STATE
  string     test_name;
  test_plan  plan;
  eq_model   model;
  eq_model   shadow;                   // the same equalizer without soft start
  eq_model   other_model;              // both with the other move setting, while either may hold
  eq_model   other_shadow;
  vsb_stream stream;
  real       clk_period = 8.333;
  real       in_period = IN_CLK_NS;
  int        in_cycles = 0;            // in_clk period in clk cycles, 0 for IN_CLK_NS
  int unsigned seed = 1;

  int  edge_count = 0;               // in_clk rising edges since time 0
  int  epoch_id = 0;                 // datapath epochs (every reset starts one)
  int  plan_epoch = -1;              // epoch of the plan whose stream is driven
  int  origin = 1 << 30;             // edge that captures index 0 (estimate)
  int  stream_origin = 0;
  bit  datapath_active = 0;
  bit  datapath_held = 0;            // soft reset or BIST holds the datapath
  bit  soft_reset_bit = 0;
  bit  bist_running = 0;
  bit  in_clk_hold = 0;              // in_clk stops at its next fall
  bit  in_clk_stopped = 0;
  bit  request_timed = 0;            // the request being written follows the entry before its edge
  bit  release_waiting = 0;          // the datapath leaves its hold once in_clk runs again
  int  out_ignore_until = 2;
  int  lock_ignore_until = 2;

  int  in_data_at[HISTORY];
  bit  in_valid_at[HISTORY];
  int  epoch_at[HISTORY];
  bit  lock_at[HISTORY];
  bit  out_valid_at[HISTORY];
  realtime out_edge_time[HISTORY];
  realtime in_edge_time[HISTORY];

  // register file as written
  int  reg_shadow[128];

  // BIST status as the pads see it, by edge
  value_log bist_busy_log;
  value_log bist_done_log;
  value_log bist_pass_log;
  bit  bist_bits_unsure = 0;

  // queued register effects on the model
  int  effect_edge[$];
  int  effect_address[$];
  int  effect_data[$];
  realtime effect_time[$];

  // deferred SPI read checks
  int  check_address[$];
  int  check_value[$];
  int  check_lo[$];
  int  check_hi[$];
  int  check_epoch[$];
  int  check_profile_address[$];

  // counters
  int  outputs_checked = 0;
  int  valid_outputs = 0;
  int  valid_outputs_epoch = 0;
  int  clamped_outputs = 0;
  int  clamped_outputs_epoch = 0;
  int  epoch_origin[$];
  int  reads_checked = 0;
  int  latency_count = 0;
  int  latency_by_delay[int];
  int  in_gap_start[$];
  int  in_gap_length[$];
  int  out_gap_start = -1;
  bit  bist_passed = 0;
  bit  ever_locked = 0;
  bit  model_was_locked = 0;
  int  lock_losses = 0;
  int  lock_loss_edge = 0;
  bit  lost_since_start = 0;           // lock lost since the last reset, soft reset or end of BIST
  int  loss_delay = 0;
  int  relock_edge = 0;
  int  valid_after_loss = 0;
  int  reset_count = 0;

  // FAILURE
  int printed_failures = 40;            // +printed_failures=N

  bit failed = 0;
  bit keep_going = 0;
  int failure_count = 0;

  // With +keep_going a failed check is counted and the run goes on to its planned end.
  function automatic void fail(string text, bit fatal = 0);
    if (keep_going && !fatal) begin
      failed = 1;
      failure_count++;
      if (failure_count <= printed_failures)
        $display("CHECK FAILED: %s (time %.1f ns, in_clk edge %0d, test %s)", text, $realtime, edge_count, test_name);
      return;
    end
    if (failed && !keep_going) return;
    failed = 1;
    failure_count++;
    $display("BENCH FAIL: %s (time %.1f ns, in_clk edge %0d, test %s)", text, $realtime, edge_count, test_name);
    if (keep_going) $display("BENCH FAIL: %0d checks failed", failure_count);
    $finish;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("release_phase_ns=%f", release_phase_ns));
    void'($value$plusargs("request_shift=%d", request_shift));
    #1.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #5.0;
    set_in_period();
    #13.1;
    forever begin
      if (in_clk_hold && !in_clk) begin
        in_clk_stopped = 1;
        wait (!in_clk_hold);
        start_in_clk();
      end
      if (!in_clk) wait (!in_clk_stopped);
      if (plan_epoch == plan.slow_epoch && position() >= plan.slow_from && position() < plan.slow_to) begin
        #(plan.slow_cycles * clk_period / 2.0) in_clk = ~in_clk;
      end else if (in_cycles > 0) begin
        // Counted in clk edges: a period rounded to 1 ps would run slightly faster than clk / 11.
        repeat (in_clk ? in_cycles / 2 : in_cycles - in_cycles / 2) @(posedge clk);
        #(clk_period / 4.0) in_clk = ~in_clk;
      end else begin
        #(in_period / 2.0) in_clk = ~in_clk;
      end
    end
  end

  // Each part of a run has its own in_clk period.
  function automatic void set_in_period();
    in_cycles = plan.clk_cycles(plan_epoch);
    in_period = (in_cycles > 0) ? in_cycles * clk_period : IN_CLK_NS;
  endfunction

  // INPUT SIDE
  // Data for edge E are driven on the falling edge before it.
  initial forever begin
    @(negedge in_clk);
    drive_input(edge_count + 1);
  end

  function automatic void drive_input(int edge_number);
    int value = 0;
    bit entry_valid = 0;
    if (stream != null) begin
      value = stream.sample_at(edge_number - stream_origin);
      entry_valid = stream.valid_at(edge_number - stream_origin);
    end
    in_sample = value[9:0];
    in_valid = entry_valid;
    in_data_at[edge_number % HISTORY] = value & 10'h3ff;
    in_valid_at[edge_number % HISTORY] = entry_valid;
  endfunction

  initial forever begin
    @(posedge in_clk);
    edge_count++;
    in_edge_time[edge_count % HISTORY] = $realtime;
    epoch_at[edge_count % HISTORY] = epoch_id;
    note_input_gap(edge_count);
    run_model(edge_count - MODEL_LAG);
  end

  initial forever begin
    @(negedge in_clk);
    lock_at[edge_count % HISTORY] = lock;
    note_lock_edge(edge_count);
    if (!test_mode && scan_out !== 4'b0000) fail($sformatf("scan_out %b with test_mode low", scan_out));
    if (spi_cs_n && spi_miso !== 1'b0) fail("spi_miso not 0 between frames");
  end

  function automatic void note_input_gap(int edge_number);
    int length = 0;
    if (!in_valid_at[edge_number % HISTORY]) return;
    while (length < 8 && !in_valid_at[(edge_number - 1 - length) % HISTORY]) length++;
    if (length >= 1 && length <= 5) begin
      in_gap_start.push_back(edge_number - length);
      in_gap_length.push_back(length);
    end
  endfunction

  // MODEL
  function automatic void apply_effects(int up_to_edge);
    while (effect_edge.size() > 0 && effect_edge[0] <= up_to_edge) begin
      int address = effect_address.pop_front();
      int data = effect_data.pop_front();
      realtime write_time = effect_time.pop_front();
      void'(effect_edge.pop_front());
      if (address >= 8'h03 && address <= 8'h05) enable_window(write_time);
      if (address == 8'h0a) begin
        int lag = data & 10'h3ff;
        int index = model.now();
        if (lag >= 512) lag -= 1024;
        model.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
        shadow.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
        if (other_model != null) begin
          other_model.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
          other_shadow.request_relocation(lag, index - REG_SLACK, index + REG_SLACK);
        end
        if (model.setting_open) open_setting();
      end else begin
        model.write_register(address, data);
        shadow.write_register(address, data);
        if (other_model != null) begin
          other_model.write_register(address, data);
          other_shadow.write_register(address, data);
        end
      end
    end
  endfunction

  function automatic void run_model(int edge_number);
    if (edge_number < 1) return;
    if (datapath_active && edge_number >= origin && epoch_at[edge_number % HISTORY] == epoch_id) begin
      apply_effects(edge_number);
      waiting_before = $countones({model.requested_ffe ^ model.active_ffe, model.requested_dfe ^ model.active_dfe});
      model.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
      shadow.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
      shadow.ambiguity.delete();
      if (other_model != null) begin
        other_model.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
        other_shadow.push_entry(in_data_at[edge_number % HISTORY], in_valid_at[edge_number % HISTORY]);
        other_shadow.ambiguity.delete();
      end
      note_errors();
      note_joins();
      if (model.locked) ever_locked = 1;
      if (!model_was_locked && model.locked && lock_losses > 0) begin
        relock_edge = edge_number;
        $display("entry %0d: segment lock again", model.now());
      end
      if (model_was_locked && !model.locked) begin
        lock_losses++;
        lock_loss_edge = edge_number;
        lost_since_start = 1;
        loss_delay = model.read_delay;
        waiting_at_loss = waiting_before;
        $display("entry %0d: segment lock lost with %0d lanes waiting to join", model.now(), waiting_at_loss);
      end
      check_lock_time();
      model_was_locked = model.locked;
      note_relocation_events();
      if (model.ambiguity.size() > 0) begin
        fail($sformatf("the stimulus reached a case the specification leaves open: %s", model.ambiguity[0]));
        model.ambiguity.delete();
      end
      check_reads(0);
    end
    check_lock(edge_number - 8);
  endfunction

  // LOCK TIME
  // The model's lock is held to the fourth segment sync of the stream, and the lock pad
  // and STATUS reads are held to the model, so the chip's lock is held to it as well.
  bit  lock_seen_epoch = 0;

  function automatic void check_lock_time();
    int deadline;
    if (stream == null || !stream.lock_by_fourth || lock_seen_epoch) return;
    deadline = stream.sync_position + 3 * SEGMENT + 3;
    if (model.locked) begin
      lock_seen_epoch = 1;
      $display("entry %0d: segment lock, fourth sync decided at entry %0d", model.now(), deadline);
    end else if (model.now() == deadline) begin
      lock_seen_epoch = 1;
      fail($sformatf("no segment lock by the fourth segment sync (entry %0d)", deadline));
    end
  endfunction

  // The loads' power window starts here, on the clk edge where the power harness opens its SAIF with
  // +from_lock, so that the sign-off's power window can name this figure.
  initial begin
    do @(posedge clk); while (model == null || !model.locked);
    if (test_name == "full_load" || test_name == "partial_load") $display("FIGURE seg_lock_ns %.3f", $realtime);
  end

  // SOFT START
  // The last lane of the first start has joined, seen on the same clk edge rule as the lock.
  initial begin
    do @(posedge clk); while (model == null || !model.join_done);
    if (test_name == "full_load" || test_name == "partial_load") $display("FIGURE join_done_ns %.3f", $realtime);
  end

  // The entries that may start the first symbol after an enable write reaches the core, from the
  // register's delay behind the 32nd spi_sclk rise and a symbol's start behind its in_clk edge.
  function automatic realtime edge_time(int edge_number);
    if (edge_number <= edge_count) return in_edge_time[edge_number % HISTORY];
    return in_edge_time[edge_count % HISTORY] + (edge_number - edge_count) * in_period;
  endfunction

  function automatic void enable_window(realtime write_time);
    int first = -1;
    int last = -1;
    int edge_number = edge_count - 8;
    while (edge_number > 1 && edge_time(edge_number) > write_time - 2 * in_period) edge_number--;
    for (int e = edge_number; last < 0; e++) begin
      if (first < 0 && edge_time(e) + SYMBOL_CYCLES_MAX * clk_period > write_time + WRITE_CYCLES_MIN * clk_period)
        first = e;
      if (edge_time(e) + SYMBOL_CYCLES_MIN * clk_period > write_time + WRITE_CYCLES_MAX * clk_period) last = e;
    end
    model.lane_enable_window(first - origin, last - origin);
    shadow.lane_enable_window(first - origin, last - origin);
    if (other_model != null) begin
      other_model.lane_enable_window(first - origin, last - origin);
      other_shadow.lane_enable_window(first - origin, last - origin);
    end
  endfunction

  // joins of the model, printed for the run log
  int  joins_printed = 0;
  int  waiting_before = 0;
  int  waiting_at_loss = 0;
  int  stops_in_start = 0;             // soft resets and BIST starts that ended a start

  function automatic void note_joins();
    string text = "";
    int symbol_number = 0;
    if (joins_printed > model.join_log.size()) joins_printed = 0;
    while (joins_printed < model.join_log.size()) begin
      int item = model.join_log[joins_printed];
      int lane = item & 8'hff;
      symbol_number = item >> 8;
      text = {text, (lane < FFE_LANE_MAX) ? $sformatf(" FFE %0d", lane) : $sformatf(" DFE %0d", lane - FFE_LANE_MAX)};
      joins_printed++;
    end
    if (text != "") $display("entry %0d: symbol %0d of the run, joined%s", model.now(), symbol_number, text);
  endfunction

  // CONVERGENCE
  // Squared errors of the last symbols served, by both models on the same entries.
  int  error_power[ERROR_WINDOW];
  int  error_power_shadow[ERROR_WINDOW];
  bit  error_counted[ERROR_WINDOW];
  int  errors_noted = 0;

  // The same squared errors over the symbols whose decisions are held to a path, summed as the
  // relocation watch sums a segment.
  longint decision_energy = 0;

  function automatic void note_errors();
    int slot = errors_noted % ERROR_WINDOW;
    if (!model.symbol_done) return;
    foreach (plan.decision_epoch[k])
      if (plan.decision_epoch[k] == plan_epoch && model.last_centre_valid &&
          model.last_centre >= plan.decision_from[k] && model.last_centre <= plan.decision_to[k])
        decision_energy += model.last_error * model.last_error;
    error_counted[slot] = model.last_centre_valid;
    error_power[slot] = model.last_error * model.last_error;
    error_power_shadow[slot] = shadow.last_error * shadow.last_error;
    errors_noted++;
  endfunction

  // A run that locks from zeroed histories ends converged: over its last 832 symbols the error energy
  // with soft start is at most 1/8 above the energy of the same equalizer without it. After a lock
  // that follows a loss of lock, training on the held histories goes either way, so no bound applies.
  function automatic void check_convergence();
    longint energy = 0;
    longint energy_shadow = 0;
    int counted = 0;
    if (!model.locked || errors_noted < ERROR_WINDOW) return;
    for (int k = 0; k < ERROR_WINDOW; k++) begin
      if (!error_counted[k]) continue;
      energy += error_power[k];
      energy_shadow += error_power_shadow[k];
      counted++;
    end
    $display("convergence: error energy %0d with soft start, %0d without (ratio %.4f), over %0d valid symbols of the last %0d",
             energy >>> 16, energy_shadow >>> 16, real'(energy) / real'(energy_shadow + 1), counted, ERROR_WINDOW);
    if (lost_since_start) $display("convergence: lock was lost since the start, no bound");
    if (counted == 0) fail("no valid symbol in the convergence window");
    else if (!lost_since_start && 8 * energy > 9 * energy_shadow + 8 * 65536)
      fail($sformatf("error energy %0d with soft start against %0d without", energy >>> 16, energy_shadow >>> 16));
  endfunction

  // relocation events of the model, printed for the run log
  int  moves_seen = 0;
  int  restores_seen = 0;
  int  dones_seen = 0;
  int  adapted_moves = 0;
  int  adapted_restores = 0;
  int  watch_segments_seen = 0;

  function automatic void note_relocation_events();
    if (model.moves != moves_seen) begin
      moves_seen = model.moves;
      if (model.adapt) adapted_moves++;
      $display("entry %0d: move, D %0d, ADAPT %0d", model.now(), model.read_delay, model.adapt);
    end
    if (model.relocations_restored != restores_seen) begin
      restores_seen = model.relocations_restored;
      if (model.adapt) adapted_restores++;
      $display("entry %0d: restored, D %0d, ADAPT %0d", model.now(), model.read_delay, model.adapt);
    end
    if (model.watch_segments != watch_segments_seen) begin
      watch_segments_seen = model.watch_segments;
      if (watch_segments_seen > 0)
        $display("entry %0d: watch segment %0d, SEGMENT_ERROR %0d", model.now(), watch_segments_seen, model.watch_energy);
    end
    if (model.relocations_done != dones_seen) begin
      dones_seen = model.relocations_done;
      $display("entry %0d: relocation done, D %0d", model.now(), model.read_delay);
    end
  endfunction

  function automatic void check_lock(int edge_number);
    bit value;
    if (edge_number < 1 || edge_number <= lock_ignore_until) return;
    value = lock_at[edge_number % HISTORY];
    if (epoch_at[edge_number % HISTORY] != epoch_id) return;
    if (!datapath_active || edge_number < origin) begin
      if (value !== 1'b0) fail("lock high while the datapath is in reset or has not started");
      return;
    end
    if (!model.lock_log.possible(value, edge_number - origin - 8, edge_number - origin + 2))
      fail($sformatf("lock pin %0d, model expects%s", value,
                     model.lock_log.choices(edge_number - origin - 8, edge_number - origin + 2)));
  endfunction

  // LAUNCH TIMING
  // In the parts that check it, every change of the symbol outputs must follow a rising edge of
  // out_clk within the period less the 42 ns of the output budget. Only rst_n clears them at once.
  realtime out_rise_time = -1.0;
  int      launch_changes = 0;

  initial forever begin
    @(posedge out_clk);
    out_rise_time = $realtime;
  end

  initial forever begin
    realtime after;
    @(out_valid or out_symbol or out_seg_sync or out_field_sync);
    if (plan != null && plan_epoch >= 0 && plan.part_name(plan_epoch) == "launch_phase" && rst_n && !test_mode &&
        out_rise_time >= 0.0) begin
      after = $realtime - out_rise_time;
      launch_changes++;
      if (after > in_period - OUT_VALID_NS)
        fail($sformatf("output pads changed %.1f ns after the out_clk edge, within %.0f ns of the next one",
                       after, OUT_VALID_NS));
    end
  end

  // OUTPUT SIDE
  // out_clk runs on clk in test mode, where test_mode_clocks checks the pads
  initial forever begin
    @(posedge out_clk);
    if (!test_mode) out_edge_time[edge_count % HISTORY] = $realtime;
  end

  initial forever begin
    @(negedge out_clk);
    if (!test_mode) check_output(edge_count);
  end

  function automatic void check_output(int edge_number);
    int index, expected;
    int got = {out_valid, out_field_sync, out_seg_sync, out_symbol};
    out_valid_at[edge_number % HISTORY] = out_valid;
    if ($isunknown({out_valid, out_field_sync, out_seg_sync, out_symbol}) && edge_number > out_ignore_until)
      fail("output pads unknown");
    if (edge_number <= out_ignore_until) return;
    outputs_checked++;
    if (!rst_n || datapath_held || !datapath_active) begin
      if (got != 0) fail($sformatf("outputs 0x%03h while the datapath is in reset", got));
      return;
    end
    index = edge_number - LATENCY - origin;
    if (index < 0) begin
      if (out_valid) fail("out_valid high before any entry of this start could leave");
      return;
    end
    pad_entry[index] = got;
    if (out_valid) note_decision(index);
    if (other_model != null) decide_setting(index, got);
    if (model.output_unsure(index)) return;
    expected = model.expected_output(index);
    if (out_valid !== expected[10])
      fail($sformatf("out_valid %0d, model %0d (entry %0d, D %0d)", out_valid, expected[10], index, model.read_delay));
    // an invalid entry still carries the chip's symbol and flags
    if (got != expected)
      fail($sformatf("output entry %0d: valid %0d symbol %0d seg %0d field %0d, model valid %0d symbol %0d seg %0d field %0d",
                     index, out_valid, $signed(out_symbol), out_seg_sync, out_field_sync,
                     expected[10], $signed(expected[7:0]), expected[8], expected[9]));
    if (expected[10]) begin
      valid_outputs++;
      valid_outputs_epoch++;
      if (lock_losses > 0 && edge_number > lock_loss_edge + 1100) valid_after_loss++;
      if (out_symbol == 8'h7f || out_symbol == 8'h80) begin
        clamped_outputs++;
        clamped_outputs_epoch++;
      end
    end
    note_output_gap(edge_number);
  endfunction

  // OPEN MOVE SETTING
  // A request next to the end of a profile may take the move setting of that profile or of the one
  // before, but never a mix. The models follow both until an output entry fits only one of them.
  int  settings_decided = 0;

  function automatic string setting_text(eq_model branch);
    string profile = "the profile that ended";
    if (branch.setting_earlier) profile = "the profile before";
    profile = $sformatf("%s (P(peak) %0d, P(0) %0d)", profile, branch.setting_peak, branch.setting_main);
    if (branch.setting_tap == 0) return {"the centre-tap setting of ", profile};
    return $sformatf("c_32 = %0d and c_-%0d = %0d of %s", branch.setting_centre, branch.setting_tap,
                     branch.setting_feedback, profile);
  endfunction

  function automatic void open_setting();
    if (other_model != null) begin
      fail("a second request left its move setting open before the outputs decided the first");
    end else begin
      other_model = model.copy();
      other_model.take_earlier_setting();
      other_shadow = shadow.copy();
      if (shadow.setting_open) other_shadow.take_earlier_setting();
      $display("entry %0d: request next to a profile end, move setting %s or %s", model.now(), setting_text(model),
               setting_text(other_model));
    end
    model.setting_open = 0;
    shadow.setting_open = 0;
  endfunction

  function automatic void close_setting();
    if (other_model != null) $display("entry %0d: move setting left open (%s or %s)", model.now(),
                                      setting_text(model), setting_text(other_model));
    other_model = null;
    other_shadow = null;
  endfunction

  function automatic void decide_setting(int index, int got);
    int expected = model.expected_output(index);
    int other_expected = other_model.expected_output(index);
    bit fits = model.output_unsure(index) || got == expected;
    bit other_fits = other_model.output_unsure(index) || got == other_expected;
    eq_model swap;
    if (fits && other_fits) return;
    if (!fits && !other_fits) begin
      fail($sformatf("output entry %0d: symbol %0d fits neither move setting, %0d with %s, %0d with %s",
                     index, $signed(got[7:0]), $signed(expected[7:0]), setting_text(model),
                     $signed(other_expected[7:0]), setting_text(other_model)));
      other_model = null;
      other_shadow = null;
      return;
    end
    if (other_fits) begin
      swap = model;
      model = other_model;
      other_model = swap;
      swap = shadow;
      shadow = other_shadow;
      other_shadow = swap;
    end
    $display("entry %0d: output entry %0d shows that the move took %s", model.now(), index, setting_text(model));
    settings_decided++;
    other_model = null;
    other_shadow = null;
  endfunction

  // DECISIONS AGAINST THE STREAM
  // Decision 2 (y >>> 9) + 1 from the soft symbol y >>> 4, against the symbol that a path of
  // the stream carries at this entry.
  int  decisions_checked = 0;
  int  decisions_wrong = 0;

  function automatic void note_decision(int index);
    int soft_symbol = $signed(out_symbol);
    int decision = 2 * (soft_symbol >>> 5) + 1;
    foreach (plan.decision_epoch[k]) begin
      if (plan.decision_epoch[k] == plan_epoch && index >= plan.decision_from[k] && index <= plan.decision_to[k]) begin
        int sent = stream.level_at(index - plan.decision_path[k]);
        decisions_checked++;
        if (decision != sent) begin
          decisions_wrong++;
          if (decisions_wrong <= 3)
            $display("entry %0d: decision %0d, the path at %0d sent %0d", index, decision, plan.decision_path[k], sent);
        end
      end
    end
  endfunction

  // latency from the in_valid gaps: an output gap of the same length 2,000 edges on
  function automatic void note_output_gap(int edge_number);
    bit value = out_valid_at[edge_number % HISTORY];
    if (!value && out_valid_at[(edge_number - 1) % HISTORY]) out_gap_start = edge_number;
    if (value && out_gap_start > 0) begin
      int length = edge_number - out_gap_start;
      if (length <= 5) begin
        for (int k = in_gap_start.size() - 1; k >= 0; k--) begin
          int distance = out_gap_start - in_gap_start[k];
          if (distance > 2100) break;
          if (in_gap_length[k] == length && distance >= 1900) begin
            if (distance != LATENCY)
              fail($sformatf("pad-to-pad latency %0d in_clk cycles, not %0d", distance, LATENCY));
            latency_count++;
            latency_count_epoch++;
            latency_by_delay[model.out_delay[(out_gap_start - LATENCY - origin) & RING_MASK]]++;
          end
        end
      end
      out_gap_start = -1;
    end
  endfunction

  // SYNC FLAGS AGAINST THE STREAM
  // The pads' entries and the lock pin's edges of the current epoch, for end checks that hold the
  // sync flags to the segment starts that the stream generator put in.
  int  pad_entry[int];
  int  lock_rises[$];
  int  lock_falls[$];
  bit  lock_pin = 0;

  function automatic void note_lock_edge(int edge_number);
    if (epoch_at[edge_number % HISTORY] != epoch_id || !datapath_active || lock === lock_pin) return;
    if (lock === 1'b1) lock_rises.push_back(edge_number);
    else lock_falls.push_back(edge_number);
    lock_pin = lock;
  endfunction

  function automatic void clear_flag_records();
    pad_entry.delete();
    lock_rises.delete();
    lock_falls.delete();
    lock_pin = 0;
  endfunction

  function automatic int last_output_index();
    return edge_count - LATENCY - origin;
  endfunction

  // Every flag on entries first to last must mark a segment start (a field start) of the path
  // at lag; returns the number of segment flags found there.
  function automatic int audit_flags(int first, int last, int lag, string what);
    int segments = 0;
    int wrong_segment = 0;
    int wrong_field = 0;
    int first_wrong = -1;
    if (last > last_output_index()) fail($sformatf("%s: entries up to %0d have not left the chip", what, last));
    for (int index = first; index <= last; index++) begin
      int bits;
      if (!pad_entry.exists(index)) continue;
      bits = pad_entry[index];
      if (bits[8]) segments++;
      if (bits[8] && !stream.is_sync_start(index - lag)) begin
        wrong_segment++;
        if (first_wrong < 0) first_wrong = index;
      end
      if (bits[9] && !stream.is_field_start(index - lag)) begin
        wrong_field++;
        if (first_wrong < 0) first_wrong = index;
      end
    end
    if (wrong_segment + wrong_field > 0)
      fail($sformatf("%s: %0d of %0d segment flags and %0d field flags on entries %0d to %0d start no segment (field) of the path at lag %0d, the first on entry %0d",
                     what, wrong_segment, segments, wrong_field, first, last, lag, first_wrong));
    return segments;
  endfunction

  function automatic void expect_pad_flags(int index, int flags, string what);
    if (!pad_entry.exists(index)) fail($sformatf("%s: entry %0d never left the chip", what, index));
    else if (pad_entry[index][10:8] != flags)
      fail($sformatf("%s: entry %0d leaves with valid, segment and field flags %03b, %03b due", what, index,
                     pad_entry[index][10:8], flags));
  endfunction

  // A loss of lock that comes during a relocation, or while a request waits, is followed by a
  // lock on the main path, whose flags must hold from the loss on, with no second loss.
  function automatic void check_relock_flags();
    int loss, relock = -1;
    int segments;
    if (lock_falls.size() == 0) begin
      fail("the lock pin never fell");
      return;
    end
    loss = lock_falls[0];
    foreach (lock_rises[k]) if (relock < 0 && lock_rises[k] > loss) relock = lock_rises[k];
    if (relock < 0) begin
      fail("no lock after the loss of lock");
      return;
    end
    if (lock_falls.size() > 1)
      fail($sformatf("lock lost again at entry %0d, after the lock at entry %0d that followed the loss at entry %0d",
                     lock_falls[1] - origin, relock - origin, loss - origin));
    segments = audit_flags(loss - origin, last_output_index(), 0, "after the relock");
    $display("after the loss at entry %0d and the lock at entry %0d: %0d segment flags up to entry %0d",
             loss - origin, relock - origin, segments, last_output_index());
    if (segments < 2) fail($sformatf("only %0d segment flags after the relock", segments));
  endfunction

  // The field sync W that a move is timed from is the first one of the tracked path that is found
  // (entry W + 514 written) after the request's save.
  function automatic int move_field_sync(int request, int tracked_lag);
    int start = request + 100 - 514;
    while (!stream.is_field_start(start - tracked_lag)) start++;
    return start;
  endfunction

  // Flags around a move by lag from read delay delay. The first symbol on the new path has its centre
  // on entry first_new, and the new path's segment start comes 95 entries on.
  function automatic void check_move_flags(int request, int tracked_lag, int lag, int delay, string what,
                                           bit first_alignment = 0);
    int w = move_field_sync(request, tracked_lag);
    int first_new = (delay >= 600) ? w + lag - 95 : w + lag + 737;
    int segments;
    // When W is the first field sync, the counter first aligns as the centre reaches the new path's
    // one, so the lock pin can only rise once that entry's symbol is served.
    if (first_alignment) begin
      int reached = first_new + 95 + 32 + delay - lag;
      if (lock_rises.size() == 0) fail($sformatf("%s: the lock pin never rose", what));
      else if (lock_rises[0] - origin < reached)
        fail($sformatf("%s: the lock pin rose at entry %0d, before the symbol of entry %0d reached the new path's field sync %0d",
                       what, lock_rises[0] - origin, reached, first_new + 95));
    end
    void'(audit_flags(first_new - 2 * SEGMENT, first_new - 1, tracked_lag, {what, ", old path"}));
    segments = audit_flags(first_new, first_new + 2 * SEGMENT - 1, tracked_lag + lag, {what, ", new path"});
    $display("%s: field sync %0d, first centre on the new path %0d, %0d segment flags on the new path", what, w,
             first_new, segments);
    expect_pad_flags(first_new + 95, stream.is_field_start(first_new + 95 - tracked_lag - lag) ? 3'b111 : 3'b101,
                     {what, ", new path's segment start"});
  endfunction

  // A move by lag at D >= 600 that the watch restores: the eighth watch segment ends on the entry
  // before the moved path's field sync W', and the symbol with its centre on W' - lag is the last
  // one on the moved path.
  function automatic void check_restore_flags(int request, int lag);
    int w = move_field_sync(request, 0);
    int first_new = w + lag - 95;
    int moved_field = w + lag + 8 * SEGMENT;
    int last_moved = moved_field - lag;
    void'(audit_flags(first_new, last_moved, lag, "restore, moved path"));
    void'(audit_flags(last_moved + 1, last_moved + 2 * SEGMENT, 0, "restore, restored path"));
    $display("restore: moved field sync %0d, last centre on the moved path %0d", moved_field, last_moved);
    expect_pad_flags(moved_field, 3'b111, "restore, moved path's field sync");
    expect_pad_flags(last_moved, 3'b100, "restore, last symbol on the moved path");
    expect_pad_flags(last_moved + SEGMENT, 3'b101, "restore, restored path's next segment start");
  endfunction

  // SPI
  int frame_first_edge, frame_sample_edge, frame_end_edge;
  realtime frame_end_time;
  bit frame_resets_datapath = 0;

  task automatic spi_frame(input int bits, input logic [31:0] word, output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(150.0);
    for (int k = 0; k < bits; k++) begin
      spi_mosi = (k < 32) ? word[31 - k] : 1'b0;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (k < 32) miso_word[31 - k] = spi_miso;
      if (k == 7) frame_first_edge = edge_count;
      if (k == 31) frame_end_edge = edge_count;
      if (k == 31) frame_end_time = $realtime;
      // the pads may leave a soft reset's outputs before the frame task returns
      if (k == 31 && frame_resets_datapath) out_ignore_until = edge_count + OUT_SETTLE;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      if (k == 16) frame_sample_edge = edge_count;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCLK_HALF_NS);
  endtask

  function automatic int register_mask(int address);
    case (address)
      8'h01: return 16'h000f;
      8'h02: return 16'h00ff;
      8'h03: return 16'h003f;
      8'h04: return DFE_LANE_COUNT >= 16 ? 16'hffff : (1 << DFE_LANE_COUNT) - 1;
      8'h05: return DFE_LANE_COUNT > 16 ? (1 << (DFE_LANE_COUNT - 16)) - 1 : 0;
      8'h06, 8'h07, 8'h09: return 16'hffff;
      8'h08: return 16'h000f;
      8'h11: return 16'h01ff;
      default: return 0;
    endcase
  endfunction

  function automatic bit read_write(int address);
    return (address >= 8'h01 && address <= 8'h09) || address == 8'h11;
  endfunction

  function automatic void reset_shadow();
    foreach (reg_shadow[a]) reg_shadow[a] = 0;
    reg_shadow[8'h01] = 16'h000e;
    reg_shadow[8'h02] = 16'h00dd;
    reg_shadow[8'h03] = 16'h003f;
    reg_shadow[8'h04] = 16'hffff & register_mask(8'h04);
    reg_shadow[8'h05] = register_mask(8'h05);
    reg_shadow[8'h06] = 16'h0480;
    reg_shadow[8'h07] = 16'h0fa0;
    reg_shadow[8'h08] = 16'h0002;
    reg_shadow[8'h09] = 16'h0100;
    soft_reset_bit = 0;
  endfunction

  function automatic int index_of(int edge_number);
    if (!datapath_active || edge_number < origin) return -(1 << 20);
    return edge_number - origin;
  endfunction

  // The in_clk side leaves a soft reset through its own synchronizer, so the edge that
  // captures index 0 shifts by one with the phase of the frame. The frame that clears
  // SOFT_RESET is therefore started so that its 32nd rising edge comes RELEASE_PHASE_NS
  // after an in_clk edge, which leaves the release well clear of both neighbouring edges.
  real release_phase_ns = RELEASE_PHASE_NS;
  int  request_shift = 0;

  task automatic align_release();
    real frame_to_edge = 150.0 + 31.0 * 2.0 * SCLK_HALF_NS + SCLK_HALF_NS;
    real wait_ns;
    @(posedge in_clk);
    wait_ns = release_phase_ns - frame_to_edge;
    while (wait_ns < 0.0) wait_ns += in_period;
    #(wait_ns);
  endtask

  // A timed write ends WRITE_PHASE_NS after an in_clk edge, so that the entries whose symbols may
  // come first after it are the second and third after that edge.
  task automatic align_write(real phase_ns = WRITE_PHASE_NS);
    real frame_to_edge = 150.0 + 31.0 * 2.0 * SCLK_HALF_NS + SCLK_HALF_NS;
    real wait_ns;
    @(posedge in_clk);
    wait_ns = phase_ns - frame_to_edge;
    while (wait_ns < 0.0) wait_ns += in_period;
    #(wait_ns);
  endtask

  task automatic spi_write(int address, int data, int bits = 32);
    logic [31:0] miso_word;
    bit started_in_reset = !rst_n;
    int resets_before = reset_count;
    frame_resets_datapath = bits >= 32 && data[0] && rst_n &&
                            ((address == 8'h01 && !soft_reset_bit) || (address == 8'h13 && !bist_running));
    if (address == 8'h01 && bits >= 32 && !data[0] && soft_reset_bit && rst_n && !in_clk_hold && !in_clk_stopped)
      align_release();
    spi_frame(bits, {1'b0, address[6:0], 8'h00, data[15:0]}, miso_word);
    frame_resets_datapath = 0;
    if (miso_word !== 32'h0 && !started_in_reset) fail($sformatf("spi_miso 0x%08h during a write frame", miso_word));
    if (bits < 32) return;
    if (started_in_reset || !rst_n || resets_before != reset_count) return;
    register_written(address, data & 16'hffff, frame_end_edge);
  endtask

  task automatic spi_read(int address, output int value);
    logic [31:0] miso_word;
    spi_frame(32, {1'b1, address[6:0], 24'h0}, miso_word);
    if (miso_word[31:16] !== 16'h0) fail($sformatf("spi_miso 0x%04h before the data phase", miso_word[31:16]));
    if ($isunknown(miso_word)) fail($sformatf("read of 0x%02h unknown", address));
    value = miso_word[15:0];
  endtask

  // read one register and queue its comparison with the model
  int last_read;
  int delay_reads[$];                // READ_DELAY as read in this part
  int segment_error_reads[$];        // SEGMENT_ERROR as read in this part

  task automatic read_check(int address);
    int value;
    int lo, hi;
    spi_read(address, value);
    last_read = value;
    if (address == 8'h0b) delay_reads.push_back(value);
    if (address == 8'h10) segment_error_reads.push_back(value);
    lo = index_of(frame_first_edge) - READ_LAG;
    hi = index_of(frame_sample_edge) + 1;
    if (index_of(frame_first_edge) < 0) begin
      lo = -(1 << 20);
      hi = -(1 << 20);
    end
    check_address.push_back(address);
    check_value.push_back(value);
    check_lo.push_back(lo);
    check_hi.push_back(hi);
    check_epoch.push_back(epoch_id);
    check_profile_address.push_back(reg_shadow[8'h11]);
    // BIST bits are judged by edge
    check_bist(address, value, frame_first_edge - 2, frame_sample_edge + 2);
    check_reads(0);
  endtask

  function automatic void check_bist(int address, int value, int a, int b);
    if (bist_bits_unsure) return;
    if (address == 8'h13) begin
      if ((value & ~16'h0300) != 0) fail($sformatf("BIST_CONTROL 0x%04h has bits other than BUSY and DONE set", value));
      if (!bist_busy_log.possible(value[8], a, b)) fail($sformatf("BIST_CONTROL.BUSY %0d", value[8]));
      if (!bist_done_log.possible(value[9], a, b)) fail($sformatf("BIST_CONTROL.DONE %0d", value[9]));
    end
    if (address == 8'h14) begin
      if (value[15:8] != 0 || !bist_pass_log.possible(value[7:0], a, b))
        fail($sformatf("BIST_RESULT 0x%04h, expected%s", value, bist_pass_log.choices(a, b)));
    end
    if (address == 8'h0c) begin
      if (!bist_busy_log.possible(value[9], a, b)) fail($sformatf("STATUS.BIST_BUSY %0d", value[9]));
      if (!bist_done_log.possible(value[10], a, b)) fail($sformatf("STATUS.BIST_DONE %0d", value[10]));
      if (!bist_pass_log.possible(value[11] ? 255 : 0, a, b))
        fail($sformatf("STATUS.BIST_PASS %0d", value[11]));
    end
  endfunction

  // compare queued reads once the model has passed their window
  function automatic void check_reads(bit all);
    while (check_address.size() > 0) begin
      int index = model.now();
      if (!all && check_epoch[0] == epoch_id && datapath_active && check_hi[0] + 12 > index &&
          check_hi[0] > -(1 << 20)) return;
      judge_read(check_address[0], check_value[0], check_lo[0], check_hi[0], check_profile_address[0]);
      void'(check_address.pop_front());
      void'(check_value.pop_front());
      void'(check_lo.pop_front());
      void'(check_hi.pop_front());
      void'(check_epoch.pop_front());
      void'(check_profile_address.pop_front());
    end
  endfunction

  function automatic void judge_read(int address, int value, int a, int b, int profile_address);
    reads_checked++;
    case (address)
      8'h00: if (value != ID_VALUE) fail($sformatf("ID 0x%04h", value));
      8'h0a: ;
      8'h0b: if (!model.read_delay_log.possible(value, a, b))
               fail($sformatf("READ_DELAY %0d, model%s", value, model.read_delay_log.choices(a, b)));
      8'h0c: begin
        if (value[15:12] != 0) fail($sformatf("STATUS 0x%04h has bits 15:12 set", value));
        for (int bit_number = 0; bit_number <= ST_PROFILE_BUSY; bit_number++) begin
          if (bit_number >= ST_REFUSED && bit_number <= ST_DONE && model.refused_during_run) continue;
          if (!model.status_bit[bit_number].possible(value[bit_number], a, b))
            fail($sformatf("STATUS bit %0d is %0d (STATUS 0x%04h, entries %0d to %0d)", bit_number,
                           value[bit_number], value, a, b));
        end
      end
      8'h0d: if (!model.peak_lag_log.possible(value, a, b))
               fail($sformatf("PEAK_LAG 0x%04h, model%s", value, model.peak_lag_log.choices(a, b)));
      8'h0e: if (!model.peak_mag_log.possible(value, a, b))
               fail($sformatf("PEAK_MAGNITUDE %0d, model%s", value, model.peak_mag_log.choices(a, b)));
      8'h0f: if (!model.main_mag_log.possible(value, a, b))
               fail($sformatf("MAIN_MAGNITUDE %0d, model%s", value, model.main_mag_log.choices(a, b)));
      8'h10: if (!model.segment_error_log.possible(value, a, b))
               fail($sformatf("SEGMENT_ERROR %0d, model%s", value, model.segment_error_log.choices(a, b)));
      8'h12: if (!model.profile_possible(profile_address, value, a, b))
               fail($sformatf("PROFILE_DATA at %0d is %0d, model %0d", profile_address, value,
                              model.profile_cur[profile_address]));
      8'h13, 8'h14: ;
      default: begin
        if (read_write(address)) begin
          if (value != reg_shadow[address])
            fail($sformatf("register 0x%02h reads 0x%04h, written 0x%04h", address, value, reg_shadow[address]));
        end else if (value != 0) begin
          fail($sformatf("unused address 0x%02h reads 0x%04h", address, value));
        end
      end
    endcase
  endfunction

  // REGISTER EFFECTS
  function automatic void queue_effect(int address, int data, int edge_number);
    effect_edge.push_back(edge_number);
    effect_address.push_back(address);
    effect_data.push_back(data);
    effect_time.push_back(frame_end_time);
  endfunction

  function automatic void register_written(int address, int data, int edge_number);
    if (read_write(address)) begin
      reg_shadow[address] = data & register_mask(address);
      if (address != 8'h11) queue_effect(address, data, edge_number - 1);
    end
    if (address == 8'h01) begin
      if (data[0] && !soft_reset_bit) begin
        soft_reset_bit = 1;
        hold_datapath(edge_number);
      end else if (!data[0] && soft_reset_bit) begin
        soft_reset_bit = 0;
        if (!bist_running) release_after_hold(edge_number + 4);
      end
    end
    if (address == 8'h0a && datapath_active) queue_effect(address, data, request_timed ? edge_number : edge_number - 1);
    if (address == 8'h13 && data[0] && !bist_running) start_bist(edge_number);
  endfunction

  // DATAPATH RESETS
  function automatic void hold_datapath(int edge_number);
    apply_effects(1 << 30);
    check_reads(1);
    if (model.running && !model.join_done) stops_in_start++;
    close_setting();
    model.reset_datapath();
    shadow.reset_datapath();
    model_was_locked = 0;
    datapath_active = 0;
    datapath_held = 1;
    epoch_id++;
    out_ignore_until = edge_number + OUT_SETTLE;
    lock_ignore_until = edge_number + OUT_SETTLE;
  endfunction

  function automatic void release_datapath(int first_edge);
    datapath_held = 0;
    origin = first_edge;
    new_stream(first_edge);
    close_setting();
    model.reset_datapath();
    shadow.reset_datapath();
    errors_noted = 0;
    model_was_locked = 0;
    lost_since_start = 0;
    lock_seen_epoch = 0;
    datapath_active = 1;
    epoch_id++;
    valid_outputs_epoch = 0;
    latency_count_epoch = 0;
    clamped_outputs_epoch = 0;
    epoch_origin.push_back(first_edge);
    clear_flag_records();
    out_ignore_until = first_edge - 2;
    lock_ignore_until = first_edge + 2;
  endfunction

  // A hold that ends while in_clk stands is left once in_clk runs again.
  function automatic void release_after_hold(int first_edge);
    if (in_clk_stopped) release_waiting = 1;
    else release_datapath(first_edge);
  endfunction

  // IN_CLK STOPS
  // The clk side stays in its hold until the in_clk side has been in reset. When in_clk comes
  // back, that side enters reset on its second edge, the clk side sees it and ends its wait, and
  // the in_clk side leaves reset on the fifth edge and captures index 0 on the sixth.
  localparam int RESTART_FIRST_ENTRY = 6;

  task automatic stop_in_clk();
    check_epoch_outputs();
    in_clk_stopped = 1;
    wait (!in_clk);
    #(2.0 * in_period);
  endtask

  task automatic start_in_clk();
    if (release_waiting) begin
      release_waiting = 0;
      release_datapath(edge_count + RESTART_FIRST_ENTRY);
    end
    // the outputs keep their last values until the in_clk side has taken the reset
    if (out_ignore_until < edge_count + OUT_SETTLE) out_ignore_until = edge_count + OUT_SETTLE;
    in_clk_stopped = 0;
  endtask

  // Every epoch that a stop ends must have shown valid entries and the latency at the pads.
  int  latency_count_epoch = 0;

  function automatic void check_epoch_outputs();
    if (plan.part_name(plan_epoch) != "in_clk_stops" || plan_epoch == plan.part_first[plan.part_index(plan_epoch)])
      return;
    $display("entry %0d: in_clk stops, %0d valid outputs and %0d latency measurements since the restart",
             position(), valid_outputs_epoch, latency_count_epoch);
    if (valid_outputs_epoch < 200) fail($sformatf("only %0d valid outputs after in_clk came back", valid_outputs_epoch));
    if (latency_count_epoch < 2)
      fail($sformatf("%0d latency measurements after in_clk came back", latency_count_epoch));
  endfunction

  function automatic void new_stream(int first_edge);
    int last_position = plan.end_position + 200;
    plan_epoch++;
    set_in_period();
    foreach (plan.actions[k])
      if (plan.actions[k].epoch == plan_epoch && plan.actions[k].position + 4000 > last_position)
        last_position = plan.actions[k].position + 4000;
    set_profile_end();
    stream = plan.stream_for(plan_epoch, seed);
    if (plan.part_name(plan_epoch) == "margin_move")
      $display("margin_move: lag %0d, %0d feedback lanes", margin_lag(seed), DFE_LANE_COUNT);
    stream.build(-40, last_position);
    stream_origin = first_edge;
  endfunction

  // rst_n pulse, released at a phase that differs from one reset to the next

  task automatic pulse_reset(real low_ns);
    int edge_number;
    reset_count++;
    #(7.9 * reset_count);
    rst_n = 1'b0;
    edge_number = edge_count;
    check_reads(1);
    effect_edge.delete();
    effect_address.delete();
    effect_data.delete();
    effect_time.delete();
    close_setting();
    model.reset_all();
    shadow.reset_all();
    model_was_locked = 0;
    reset_shadow();
    bist_reset();
    datapath_active = 0;
    datapath_held = 0;
    epoch_id++;
    out_ignore_until = edge_number + 1;
    lock_ignore_until = edge_number + 1;
    #(low_ns);
    @(posedge in_clk);
    #(in_period * (0.15 + 0.17 * (reset_count % 5)));
    rst_n = 1'b1;
    release_datapath(edge_count + 3);
  endtask

  // BIST
  function automatic void bist_reset();
    bist_busy_log = new(0);
    bist_done_log = new(0);
    bist_pass_log = new(0);
    bist_running = 0;
    bist_bits_unsure = 0;
  endfunction

  function automatic void start_bist(int edge_number);
    int end_edge = edge_number + int'($ceil(BIST_CYCLES * clk_period / in_period));
    bist_running = 1;
    bist_bits_unsure = in_clk_stopped;
    bist_busy_log.set(1, edge_number - 1, edge_number + 2);
    bist_done_log.set(0, edge_number - 1, edge_number + 2);
    bist_pass_log.set(0, edge_number - 1, edge_number + 2);
    bist_busy_log.set(0, end_edge - BIST_SLACK, end_edge + BIST_SLACK);
    bist_done_log.set(1, end_edge - BIST_SLACK, end_edge + BIST_SLACK);
    bist_pass_log.set(255, end_edge - BIST_SLACK, end_edge + BIST_SLACK);
    if (!datapath_held) hold_datapath(edge_number);
    // With in_clk stopped the edge counts say nothing of the BIST bits, and the run ends by itself.
    if (in_clk_hold) begin
      bist_bits_unsure = 1;
      return;
    end
    fork
      finish_bist(end_edge);
    join_none
  endfunction

  task automatic finish_bist(int end_edge);
    realtime end_time = $realtime + BIST_CYCLES * clk_period;
    while (edge_count < end_edge && !(in_clk_stopped && $realtime >= end_time)) begin
      if (in_clk_stopped) #(clk_period);
      else @(posedge in_clk);
    end
    bist_running = 0;
    if (!soft_reset_bit) release_after_hold(edge_count + 4);
  endtask

  task automatic wait_bist();
    int value = 0;
    int start = edge_count;
    int second_start = 0;
    while (!value[9]) begin
      read_check(8'h13);
      value = last_read;
      if (!second_start && edge_count - start > 200) begin
        // a start while BIST runs is ignored, and the pass bits stay clear until the end
        spi_write(8'h13, 1);
        read_check(8'h14);
        second_start = 1;
      end
      if (edge_count - start > 2 * BIST_CYCLES * clk_period / in_period + 100) fail("BIST never done", 1);
    end
    read_check(8'h14);
    read_check(8'h0c);
    check_reads(1);
    bist_passed = 1;
  endtask

  // STOPPED IN_CLK
  // in_clk stops low for a soft reset or a whole BIST run and then runs again. The bench takes the
  // first entry after the restart as index 0 of the new epoch. Its stream starts with invalid
  // entries, so the entry numbering shows at the pads only through the latency, which the
  // signature gaps measure, and through every output compared with the model.
  task automatic stopped_reset(bit with_bist);
    int valid_before = valid_outputs_epoch;
    in_clk_hold = 1;
    wait (in_clk_stopped);
    #(1000.0);
    if (with_bist) begin
      if (valid_before < 200) fail($sformatf("only %0d valid outputs before in_clk stopped for BIST", valid_before));
      write_check(8'h13, 1);
      wait_bist();
      read_check(8'h14);
      if (last_read != 16'h00ff) fail($sformatf("BIST_RESULT 0x%04h after a run with in_clk stopped", last_read));
      bist_running = 0;
      release_after_hold(edge_count + 4);
    end else begin
      write_check(8'h01, reg_shadow[8'h01] | 1);
      #(2000.0);
      write_check(8'h01, reg_shadow[8'h01] & 16'hfffe);
    end
    check_reads(1);
    #(2000.0);
    // the outputs may show their last values until the in_clk side has taken the reset
    out_ignore_until = edge_count + OUT_SETTLE;
    lock_ignore_until = edge_count + OUT_SETTLE;
    in_clk_hold = 0;
  endtask

  // PLAN
  function automatic int position();
    if (edge_count < stream_origin || plan_epoch < 0) return -(1 << 20);
    return edge_count - stream_origin;
  endfunction

  task automatic wait_position(int epoch, int at);
    while (plan_epoch < epoch || (plan_epoch == epoch && position() < at)) @(posedge in_clk);
  endtask

  task automatic read_status();
    read_check(8'h0b);
    read_check(8'h0c);
    read_check(8'h0d);
    read_check(8'h0e);
    read_check(8'h0f);
    read_check(8'h10);
  endtask

  task automatic write_check(int address, int data);
    spi_write(address, data);
    if (read_write(address)) read_check(address);
  endtask

  task automatic execute(plan_action action);
    case (action.kind)
      ACT_WRITE: write_check(action.address, action.data);
      ACT_READ: read_check(action.address);
      ACT_STATUS: read_status();
      // A pass of the correlator unloads 16 lags, so the two sets together read
      // every position of a pass, beside the first and last address.
      ACT_PROFILE_READS: begin : profile_reads
        for (int k = 0; k < 9; k++) begin
          int address;
          if (action.address == 0) address = (k == 0) ? 0 : (k == 8) ? 384 : 368 + k;
          else address = (k == 8) ? 511 : 376 + k;
          spi_write(8'h11, address);
          read_check(8'h12);
        end
      end
      ACT_SOFT_RESET: write_check(8'h01, reg_shadow[8'h01] | 1);
      ACT_SOFT_RELEASE: write_check(8'h01, reg_shadow[8'h01] & 16'hfffe);
      ACT_RESET: pulse_reset(1000.0);
      ACT_BIST: write_check(8'h13, 1);
      ACT_BIST_WAIT: wait_bist();
      ACT_CS_ABORT: spi_write(action.address, action.data, 20);
      ACT_REGISTER_MAP: register_map();
      ACT_PART_END: end_part();
      ACT_STOP_IN_CLK: stop_in_clk();
      ACT_START_IN_CLK: start_in_clk();
      ACT_TIMED_WRITE: begin
        align_write();
        write_check(action.address, action.data);
      end
      // The register takes the request after the entry before the frame's edge has had its symbol
      // start and its loss of lock, so the model takes it between that entry and the next.
      ACT_TIMED_REQUEST: begin
        align_write(REQUEST_PHASE_NS);
        request_timed = 1;
        spi_write(action.address, action.data);
        request_timed = 0;
      end
      // The in_clk edge of the action's entry comes a quarter cycle after a clk rise. The clk rises are
      // counted from that one, so that the frame's 32nd spi_sclk rise falls half a cycle after another.
      // +request_shift=N moves it by N cycles.
      ACT_COUNTED_REQUEST: begin : counted_request
        real frame_to_edge = 150.0 + 31.0 * 2.0 * SCLK_HALF_NS + SCLK_HALF_NS;
        int lead = int'($ceil(frame_to_edge / clk_period));
        int cycles = action.cycles + request_shift;
        realtime entry_edge = in_edge_time[(stream_origin + action.position) % HISTORY];
        int passed;
        @(posedge clk);
        passed = int'(($realtime - entry_edge + clk_period / 4.0) / clk_period);
        if (cycles - passed - lead < 0)
          fail($sformatf("the request %0d cycles after entry %0d cannot start in time", cycles, action.position), 1);
        repeat (cycles - passed - lead) @(posedge clk);
        #(lead * clk_period + clk_period / 2.0 - frame_to_edge);
        request_timed = 1;
        spi_write(action.address, action.data);
        request_timed = 0;
        $display("entry %0d: RELOC_REQUEST 0x%03h, 32nd spi_sclk rise %0d clk cycles after the in_clk edge of entry %0d",
                 model.now(), action.data, cycles, action.position);
      end
      ACT_PHASED_SOFT_RESET: begin
        align_write(action.data);
        write_check(8'h01, reg_shadow[8'h01] | 1);
      end
      ACT_PHASED_BIST: begin
        align_write(action.data);
        write_check(8'h13, 1);
      end
      ACT_STOPPED_SOFT_RESET: stopped_reset(0);
      ACT_STOPPED_BIST: stopped_reset(1);
      ACT_EXPECT: begin
        read_check(action.address);
        if ((last_read & action.mask) != (action.data & action.mask))
          fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", action.note,
                         action.address, last_read, action.data & action.mask, action.mask));
      end
      default: ;
    endcase
  endtask

  // REGISTER MAP
  task automatic register_map();
    int unused[] = '{8'h15, 8'h20, 8'h41, 8'h7f};
    int patterns[] = '{16'hffff, 16'h0000, 16'ha5a5};
    int read_only[] = '{8'h00, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10, 8'h14, 8'h15, 8'h7f};

    // reset values and unused addresses
    for (int address = 0; address <= 8'h14; address++)
      if (address != 8'h0a && address != 8'h12) read_check(address);
    foreach (unused[k]) read_check(unused[k]);

    // every RW register written and read back, every bit both ways. This runs
    // under soft reset, since a threshold cannot be timed against the entries.
    write_check(8'h01, reg_shadow[8'h01] | 1);
    foreach (patterns[p]) begin
      for (int address = 8'h02; address <= 8'h09; address++) write_check(address, patterns[p]);
      write_check(8'h11, patterns[p]);
      write_check(8'h01, patterns[p] | 1);
    end
    write_check(8'h06, 16'h0480);
    write_check(8'h07, 16'h0fa0);
    write_check(8'h01, 16'h000e);

    // read-only and unused addresses ignore writes
    foreach (read_only[k]) begin
      spi_write(read_only[k], 16'hffff);
      read_check(read_only[k]);
    end
    for (int address = 1; address <= 8'h11; address++) if (read_write(address)) read_check(address);

    // short frames write nothing, bits after the 32nd are ignored
    write_check(8'h09, 16'h1234);
    spi_write(8'h09, 16'h4321, 31);
    read_check(8'h09);
    spi_write(8'h09, 16'h4321, 16);
    read_check(8'h09);
    spi_write(8'h09, 16'h2468, 40);
    read_check(8'h09);

    // a read in the frame after a write sees the write
    spi_write(8'h06, 16'h0077);
    read_check(8'h06);

    // a frame started while rst_n is low is ignored whole
    fork
      pulse_reset(3000.0);
      begin
        #(600.0);
        spi_write(8'h07, 16'h0abc);
      end
    join
    read_check(8'h07);

    // relocation requests: refused for a zero or too large lag, and while one runs
    read_delay_requests();

    // BIST_CONTROL written without the start bit starts nothing
    spi_write(8'h13, 16'h00fe);
    read_check(8'h13);
    read_check(8'h0c);
    check_reads(1);
  endtask

  task automatic read_delay_requests();
    // with the tracker unlocked an accepted request waits for a field sync
    int lags[] = '{0, -512, 385, -100, -50};
    foreach (lags[k]) begin
      spi_write(8'h0a, lags[k] & 16'h3ff);
      repeat (8) @(posedge in_clk);
      read_check(8'h0c);
      read_check(8'h0b);
    end
  endtask

  // TEST MODE
  // Under rst_n, test_mode puts the in_clk tree on clk, so out_clk follows clk
  // while every output keeps its reset value.
  task automatic test_mode_clocks();
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    for (int k = 0; k < 24; k++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (out_clk !== 1'b1) fail("out_clk low a quarter period after a clk rise in test mode");
      @(negedge clk);
      #(clk_period / 4.0);
      if (out_clk !== 1'b0) fail("out_clk high a quarter period after a clk fall in test mode");
      if ({out_valid, out_field_sync, out_seg_sync, out_symbol} !== 11'd0 || lock !== 1'b0 || spi_miso !== 1'b0)
        fail("an output left its reset value in test mode under rst_n");
    end
    test_mode = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // The earliest end of a profile in entries, at the slowest in_clk of the epoch.
  function automatic void set_profile_end();
    real cycles = (in_cycles > 0) ? in_cycles : in_period / clk_period;
    if (plan_epoch == plan.slow_epoch && plan.slow_cycles > cycles) cycles = plan.slow_cycles;
    model.profile_end_first = PROFILE_FIRST + int'($floor(PROFILE_CYCLES / cycles));
    shadow.profile_end_first = model.profile_end_first;
    if (other_model != null) begin
      other_model.profile_end_first = model.profile_end_first;
      other_shadow.profile_end_first = model.profile_end_first;
    end
  endfunction

  // RUN
  task automatic finish_run();
    check_reads(1);
    $display("model: %0d entries, locked %0d, aligned %0d, D %0d, symbols %0d", model.written, model.locked,
             model.aligned, model.read_delay, model.symbols);
    part_checks();
    if (model.join_done_symbol >= 0)
      $display("last join of the run at symbol %0d, entry %0d", model.join_done_symbol, model.join_done_entry);
    $display("run %s: %0d outputs checked, %0d valid (%0d at the symbol limits), %0d register reads, %0d latency measurements, %0d relocations done, %0d restored",
             test_name, outputs_checked, valid_outputs, clamped_outputs, reads_checked, latency_count,
             model.relocations_done, model.relocations_restored);
    if (!failed) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failure_count);
    $finish;
  endtask

  // model counts at the start of the part
  int  part_auto_requests = 0;
  int  part_moves = 0;
  int  part_profiles = 0;
  int  part_cuts = 0;
  int  part_refusals = 0;
  int  part_dones = 0;
  int  part_restores = 0;

  // end checks of the test that the current epoch belongs to
  function automatic void part_checks();
    string part = plan.part_name(plan_epoch);
    real rate;
    case (part)
      "full_load", "partial_load": begin
        if (valid_outputs < 500) fail($sformatf("only %0d valid outputs", valid_outputs));
        if (!model.aligned) fail("model never aligned to a field sync");
        if (model.join_done_symbol != ((part == "full_load") ? 6 : 4) * JOIN_SPACING)
          fail($sformatf("the start ended at symbol %0d", model.join_done_symbol));
      end
      "idle": begin
        if (valid_outputs != 0 || ever_locked) fail("idle run locked or produced valid outputs");
      end
      "throughput": begin
        int from = epoch_origin[0] + 3900, to = epoch_origin[0] + 4400, count = 0;
        for (int e = from + 1; e <= to; e++) count += out_valid_at[e % HISTORY];
        rate = count * 1000.0 / (out_edge_time[to % HISTORY] - out_edge_time[from % HISTORY]);
        $display("FIGURE throughput_msps %.3f", rate);
        if (count != to - from) fail($sformatf("%0d of %0d symbols valid in the throughput window", count, to - from));
        if (valid_outputs_epoch < 500) fail($sformatf("only %0d valid outputs at the coefficient limits", valid_outputs_epoch));
        if (clamped_outputs_epoch == 0 || clamped_outputs_epoch == valid_outputs_epoch)
          fail($sformatf("%0d of %0d valid outputs at the symbol limits", clamped_outputs_epoch, valid_outputs_epoch));
      end
      "pre_echo": begin
        if (model.profiles_done < 8) fail($sformatf("only %0d channel profiles", model.profiles_done));
      end
      "errors": begin
        if (lock_losses != 1) fail($sformatf("the loss of signal lost lock %0d times", lock_losses));
        for (int e = lock_loss_edge + 1000; e <= lock_loss_edge + 1100; e++)
          if (out_valid_at[e % HISTORY]) fail("outputs still valid after lock was lost");
        if (!model.locked || valid_after_loss < 200)
          fail($sformatf("%0d valid outputs after the signal returned", valid_after_loss));
      end
      "in_clk_stops": check_epoch_outputs();
      "resets", "bist_idle", "bist_traffic": begin
        if (valid_outputs_epoch < 200) fail($sformatf("only %0d valid outputs after the last reset", valid_outputs_epoch));
        if (part != "resets" && !bist_passed) fail("BIST result not read");
      end
      "latency": begin : latency_end
        int delays[] = '{1000, 100, 484, 1850, 1466};
        foreach (delays[k])
          if (!latency_by_delay.exists(delays[k]) || latency_by_delay[delays[k]] < 2)
            fail($sformatf("fewer than two latency measurements at D = %0d", delays[k]));
      end
      "relocation": begin
        if (model.auto_relocations < 1 || model.relocations_done < 3 || model.relocations_restored < 2 ||
            model.requests_refused < 1 || model.restores_differing < 2)
          fail($sformatf("relocations: %0d automatic, %0d done, %0d restored (%0d of an adapted set), %0d refused",
                         model.auto_relocations, model.relocations_done, model.relocations_restored,
                         model.restores_differing, model.requests_refused));
        if (adapted_moves < 4 || adapted_restores < 1)
          fail($sformatf("%0d moves and %0d restores with LMS on", adapted_moves, adapted_restores));
      end
      "move_relock": begin : move_relock_end
        // The entry that decides the loss still starts its symbol, and from the first symbol after
        // the relock on every entry starts one, so each of their centres leaves with its in_valid.
        int loss_centre = lock_loss_edge - origin - loss_delay - 32;
        int relock_centre = relock_edge + 1 - origin - model.read_delay - 32;
        int missing = 0;
        if (model.relocations_done != 1 || lock_losses != 1 || relock_edge <= lock_loss_edge || !model.locked)
          fail($sformatf("%0d moves kept, %0d losses of lock, relocked %0d", model.relocations_done, lock_losses,
                         relock_edge > lock_loss_edge));
        if (!in_valid_at[(origin + loss_centre) % HISTORY] || !out_valid_at[(origin + loss_centre + LATENCY) % HISTORY])
          fail($sformatf("the centre %0d of the entry that decided the loss left without its symbol", loss_centre));
        for (int i = loss_centre - 1000; i <= loss_centre; i++)
          if (out_valid_at[(origin + i + LATENCY) % HISTORY] != in_valid_at[(origin + i) % HISTORY]) missing++;
        for (int i = relock_centre; i < relock_centre + 300; i++)
          if (out_valid_at[(origin + i + LATENCY) % HISTORY] != in_valid_at[(origin + i) % HISTORY]) missing++;
        if (missing != 0)
          fail($sformatf("%0d entries before the loss (centre %0d) or after the relock (centre %0d) left without their symbol",
                         missing, loss_centre, relock_centre));
      end
      "launch_phase": begin
        if (launch_changes < 200) fail($sformatf("only %0d output changes timed", launch_changes));
        if (!bist_passed) fail("BIST result not read");
      end
      "loss_watch", "loss_wait": check_relock_flags();
      "pre_echo_inverted": begin
        if (lock_losses != 0 || model.auto_relocations != part_auto_requests || model.moves != part_moves + 1)
          fail($sformatf("%0d losses of lock, %0d automatic requests, %0d moves", lock_losses,
                         model.auto_relocations - part_auto_requests, model.moves - part_moves));
        if (decisions_checked < SEGMENT - 100)
          fail($sformatf("only %0d decisions in the last segment", decisions_checked));
        if (decisions_wrong != 0)
          fail($sformatf("%0d of %0d decisions of the last segment differ from the inverted pre-echo's symbols",
                         decisions_wrong, decisions_checked));
      end
      "reach_lanes": begin
        if (model.profiles_done == part_profiles || model.auto_relocations != part_auto_requests || lock_losses != 0)
          fail($sformatf("%0d profiles, %0d automatic requests, %0d losses of lock", model.profiles_done - part_profiles,
                         model.auto_relocations - part_auto_requests, lock_losses));
      end
      "clock_stop": begin
        if (valid_outputs_epoch < 200) fail($sformatf("only %0d valid outputs after the last restart", valid_outputs_epoch));
        if (!latency_by_delay.exists(START_DELAY) || latency_by_delay[START_DELAY] < 4)
          fail("fewer than four latency measurements after the restarts of in_clk");
        if (!bist_passed) fail("BIST result not read");
      end
      "refused_cut": begin
        if (lock_losses != 1 || model.relocations_cut != part_cuts + 1 || model.requests_refused != part_refusals + 1)
          fail($sformatf("%0d losses of lock, %0d relocations ended by one, %0d requests refused", lock_losses,
                         model.relocations_cut - part_cuts, model.requests_refused - part_refusals));
      end
      "negative_echo": begin : negative_echo_end
        // At most one move, by -20, and no other after the lock that follows its loss.
        int last = delay_reads[delay_reads.size() - 1];
        foreach (delay_reads[k])
          if (delay_reads[k] != START_DELAY && delay_reads[k] != START_DELAY + 20)
            fail($sformatf("READ_DELAY read %0d, after more than one move by -20", delay_reads[k]));
        if (delay_reads[delay_reads.size() - 2] != last)
          fail($sformatf("READ_DELAY moved from %0d to %0d after the lock that followed the loss",
                         delay_reads[delay_reads.size() - 2], last));
        if (lock_falls.size() > 1 || lock_pin !== 1'b1)
          fail($sformatf("lock lost %0d times, lock pin %0d at the end", lock_falls.size(), lock_pin));
      end
      "profile_meet": begin
        if (settings_decided != 1)
          fail($sformatf("%0d requests next to a profile end were decided by the outputs, not one", settings_decided));
      end
      "move_field": check_move_flags(FLAG_REQUEST, 0, FLAG_LAG, START_DELAY, "move by -96 at D = 1,000", 1);
      "move_low": check_move_flags(LOW_REQUEST[2], LOW_LAG[0] + LOW_LAG[1], LOW_LAG[2], 232, "move by -96 at D = 232");
      "restore_flags": check_restore_flags(FLAG_REQUEST, RESTORE_LAG);
      "pre_echo_kept", "pre_echo_kept_auto": begin
        if (part == "pre_echo_kept_auto" && model.auto_relocations != 1)
          fail($sformatf("%0d automatic relocation requests", model.auto_relocations));
        if (decisions_checked < SEGMENT - 100)
          fail($sformatf("only %0d decisions in the last segment", decisions_checked));
        if (decisions_wrong != 0)
          fail($sformatf("%0d of %0d decisions of the last segment differ from the pre-echo's symbols",
                         decisions_wrong, decisions_checked));
      end
      "margin_move": begin : margin_move_end
        int last_error = segment_error_reads.size() > 0 ? segment_error_reads[segment_error_reads.size() - 1] : -1;
        if (model.auto_relocations != part_auto_requests + 1 || model.moves != part_moves + 1 || lock_losses != 0)
          fail($sformatf("%0d automatic requests, %0d moves, %0d losses of lock", model.auto_relocations - part_auto_requests,
                         model.moves - part_moves, lock_losses));
        if (model.relocations_done != part_dones + 1 || model.relocations_restored != part_restores)
          fail($sformatf("%0d relocations done, %0d restored", model.relocations_done - part_dones,
                         model.relocations_restored - part_restores));
        $display("margin_move: SEGMENT_ERROR %0d at the end of the watch, %0d over the last segment", last_error,
                 decision_energy >>> 16);
        if (last_error < 0 || last_error >= reg_shadow[8'h09])
          fail($sformatf("SEGMENT_ERROR %0d after the watch, CONV_THRESHOLD %0d", last_error, reg_shadow[8'h09]));
        if ((decision_energy >>> 16) > MARGIN_ERROR_MAX)
          fail($sformatf("error energy %0d over the last segment, at most %0d", decision_energy >>> 16, MARGIN_ERROR_MAX));
        if (decisions_checked < SEGMENT - 100)
          fail($sformatf("only %0d decisions in the last segment", decisions_checked));
        if (decisions_wrong != 0)
          fail($sformatf("%0d of %0d decisions of the last segment differ from the pre-echo's symbols",
                         decisions_wrong, decisions_checked));
      end
      "join_relock", "enable_writes", "start_stops": begin
        if (valid_outputs_epoch < 500) fail($sformatf("only %0d valid outputs in the last run", valid_outputs_epoch));
        if (part == "join_relock" && lock_losses != 1) fail($sformatf("lock lost %0d times", lock_losses));
        if (part == "join_relock" && waiting_at_loss == 0) fail("no lane was waiting to join when lock was lost");
        if (part == "start_stops" && !bist_passed) fail("BIST result not read");
        if (part == "start_stops" && stops_in_start != 2)
          fail($sformatf("%0d of the soft reset and the BIST start came during a start", stops_in_start));
      end
      default: ;
    endcase
    check_convergence();
  endfunction

  // A part of a run of several ends with its own checks, and the counters they read start again.
  function automatic void end_part();
    $display("part %s of run %s ends", plan.part_name(plan_epoch), test_name);
    part_checks();
    valid_outputs = 0;
    ever_locked = 0;
    lock_losses = 0;
    valid_after_loss = 0;
    relock_edge = 0;
    launch_changes = 0;
    waiting_at_loss = 0;
    stops_in_start = 0;
    bist_passed = 0;
    adapted_moves = 0;
    adapted_restores = 0;
    decisions_checked = 0;
    decisions_wrong = 0;
    decision_energy = 0;
    delay_reads.delete();
    segment_error_reads.delete();
    latency_by_delay.delete();
    settings_decided = 0;
    part_auto_requests = model.auto_relocations;
    part_moves = model.moves;
    part_profiles = model.profiles_done;
    part_cuts = model.relocations_cut;
    part_refusals = model.requests_refused;
    part_dones = model.relocations_done;
    part_restores = model.relocations_restored;
  endfunction

  initial begin
    int limit_edges;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("printed_failures=%d", printed_failures));
    void'($value$plusargs("seed=%d", seed));
    plan = new(test_name, seed);
    if (plan.end_position == 1000 && test_name != "spi") fail($sformatf("unknown test %s", test_name), 1);
    if (plan.unknown) fail($sformatf("unknown test in %s", test_name), 1);
    model = new(DFE_LANE_COUNT);
    shadow = new(DFE_LANE_COUNT, 0);
    reset_shadow();
    bist_reset();

    // watchdog
    limit_edges = 60000;
    fork
      begin
        #(limit_edges * 100.0 * 1.0);
        fail("watchdog: the run did not finish", 1);
      end
    join_none

    // power-on reset
    #(300.0);
    if (test_name == "resets") test_mode_clocks();
    @(posedge in_clk);
    #(in_period * 0.4);
    rst_n = 1'b1;
    release_datapath(edge_count + 3);

    foreach (plan.actions[k]) begin
      wait_position(plan.actions[k].epoch, plan.actions[k].position);
      execute(plan.actions[k]);
    end
    wait_position(plan.epochs - 1, plan.end_position);
    finish_run();
  end

endmodule
