// Segment sync tracker of the reference model on long streams of the testbench generator.
`timescale 1ns/1ps
module tracker_rate;
  import eq_model_pkg::*;
  import vsb_stream_pkg::*;

  localparam int CHUNK_SEGMENTS = 100;
  localparam int LANES          = 12;
  localparam int RUN_SEGMENTS   = 12;

  // the specification's figures
  localparam real FALSE_LOCK_LIMIT = 1.0;     // per 1000 searched segments of random data
  localparam real CLEAN_FOURTH     = 1.0;     // share of clean runs locked by the fourth sync
  localparam real MULTIPATH_FOURTH = 0.99;

  int unsigned seed;
  int segments;
  int runs;
  string mode;
  bit failed;

  function automatic void judge(string figure, bit pass);
    $display("%s %s", pass ? "PASS" : "FAIL", figure);
    if (!pass) failed = 1;
  endfunction

  // FALSE LOCKS ON RANDOM DATA
  task automatic random_data();
    eq_model model = new(LANES);
    int chunk_length = CHUNK_SEGMENTS * SEGMENT;
    int chunks = (segments + CHUNK_SEGMENTS - 1) / CHUNK_SEGMENTS;
    longint searched = 0;
    int locks = 0;
    int slots_missed = 0;
    bit was_locked = 0;
    real rate;

    for (int chunk = 0; chunk < chunks; chunk++) begin
      vsb_stream stream = new(seed + chunk);
      int first = chunk * chunk_length;
      stream.with_sync = 0;
      stream.noise_sigma = 4 * 1024;
      stream.quiet_end = first - stream.span;
      stream.add_phase(-100000, '{0}, '{16384});
      stream.build(first, first + chunk_length - 1);

      for (int position = first; position < first + chunk_length; position++) begin
        if (!model.locked) searched++;
        model.push_entry(stream.sample_at(position) & 10'h3ff, stream.valid_at(position));
        if (model.locked && !was_locked) locks++;
        was_locked = model.locked;
      end
      slots_missed = model.slots_missed;
    end

    rate = 1000.0 * locks / (real'(searched) / SEGMENT);
    $display("random data: %0d entries, %0d searched segments, %0d false locks, %0d second passes without a slot",
             longint'(chunks) * chunk_length, searched / SEGMENT, locks, slots_missed);
    judge($sformatf("false locks per 1000 searched segments %0.3f, limit %0.1f", rate, FALSE_LOCK_LIMIT),
          rate <= FALSE_LOCK_LIMIT);
  endtask

  // LOCK TIME ON A SIGNAL
  task automatic signal(bit multipath);
    int at_sync[RUN_SEGMENTS + 2];
    int false_locks = 0;
    int never = 0;
    real share;
    real limit = multipath ? MULTIPATH_FOURTH : CLEAN_FOURTH;

    foreach (at_sync[k]) at_sync[k] = 0;

    for (int run = 0; run < runs; run++) begin
      vsb_stream stream = new(seed + run);
      eq_model model = new(LANES);
      int last_position;
      bit done = 0;

      // The first whole sync falls anywhere in a segment after the quiet start, with no
      // part of an earlier one valid, and no sync or data position is repaired.
      stream.sync_position = stream.quiet_end + (run * 521) % (SEGMENT - 3);
      stream.repair_windows.delete();
      last_position = stream.sync_position + RUN_SEGMENTS * SEGMENT;
      stream.noise_sigma = 4 * 1024;
      if (multipath)
        stream.add_phase(-100000, '{0, -12, 20, 60}, '{15565, 1966, 2458, 1229});
      else
        stream.add_phase(-100000, '{0}, '{16384});
      stream.build(0, last_position);

      for (int position = 0; position <= last_position && !done; position++) begin
        model.push_entry(stream.sample_at(position) & 10'h3ff, stream.valid_at(position));
        if (model.locked) begin
          int offset = model.lock_candidate - stream.sync_position;
          done = 1;
          if (offset < 0 || offset % SEGMENT != 0) false_locks++;
          else at_sync[offset / SEGMENT + 1]++;
        end
      end
      if (!done) never++;
    end

    if (multipath) $display("multipath: %0d runs", runs);
    else $display("clean: %0d runs", runs);
    for (int k = 1; k <= RUN_SEGMENTS; k++)
      if (at_sync[k] > 0) $display("  locked at sync %0d: %0d", k, at_sync[k]);
    $display("  false locks: %0d", false_locks);
    $display("  no lock within %0d segments: %0d", RUN_SEGMENTS, never);
    share = real'(at_sync[1] + at_sync[2] + at_sync[3] + at_sync[4]) / runs;
    judge($sformatf("share locked by the fourth sync %0.3f, limit %0.3f", share, limit), share >= limit);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("segments=%d", segments)) segments = 1000;
    if (!$value$plusargs("runs=%d", runs)) runs = 100;
    if (!$value$plusargs("mode=%s", mode)) mode = "random";

    case (mode)
      "random":    random_data();
      "clean":     signal(0);
      "multipath": signal(1);
      default:     judge($sformatf("unknown mode %s", mode), 0);
    endcase
    if (failed) $fatal(1, "tracker figures missed");
    $finish;
  end

endmodule
