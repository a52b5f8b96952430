// Runs sync_prof's tracker beside the reference model through search, lock, loss and a second lock.
`timescale 1ns/1ps
module tracker_unit;
  import eq_model_pkg::*;
  import vsb_stream_pkg::*;

  localparam int ENTRY_CYCLES = 11;
  localparam int LANES        = 12;

  // STREAM PLAN
  // Random data, a signal, no signal, random data and a second signal at another offset.
  // The second signal then stops for exactly its eight syncs that lose the lock and
  // returns, so the pass map still holds its offset from before the lock.
  localparam int DATA_END      = 30 * SEGMENT;
  localparam int FIRST_SYNC    = DATA_END + 300;
  localparam int SIGNAL_END    = 45 * SEGMENT;
  localparam int QUIET_END     = 55 * SEGMENT;
  localparam int NOISE_END     = 60 * SEGMENT;
  localparam int SECOND_SYNC   = NOISE_END + 611;
  localparam int GAP_SYNC      = SECOND_SYNC + 12 * SEGMENT;
  localparam int GAP_START     = GAP_SYNC - 100;
  localparam int GAP_END       = GAP_SYNC + 7 * SEGMENT + 100;
  localparam int LAST          = GAP_END + 6 * SEGMENT;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        entry_valid = 1'b0;
  logic [9:0]  entry_sample = '0;
  logic        entry_flag = 1'b0;
  logic [15:0] entry_index = '0;
  wire         seg_flag;
  wire         seg_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_prof dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .entry_valid          (entry_valid),
    .entry_sample         (entry_sample),
    .entry_flag           (entry_flag),
    .entry_index          (entry_index),
    .seg_flag             (seg_flag),
    .sync_threshold       (16'h0480),
    .field_threshold      (16'h0fa0),
    .reloc_margin         (4'd2),
    .eq_running           (1'b0),
    .move_strobe          (1'b0),
    .move_lag             (10'd0),
    .prof_read_request    (),
    .prof_read_word       (),
    .prof_read_grant      (1'b0),
    .prof_read_data       (32'd0),
    .prof_read_ready      (1'b0),
    .profile_read_request (1'b0),
    .profile_read_address (9'd0),
    .profile_read_data    (),
    .profile_read_ready   (),
    .seg_lock             (seg_lock),
    .field_index          (),
    .field_strobe         (),
    .field_seen           (),
    .profile_busy         (),
    .pre_echo             (),
    .pre_echo_strobe      (),
    .peak_lag             (),
    .peak_magnitude       (),
    .main_magnitude       (),
    .bist_active          (1'b0),
    .bist_enable          (1'b0),
    .bist_mem_enable      (1'b0),
    .bist_write           (1'b0),
    .bist_read            (1'b0),
    .bist_address         (9'd0),
    .bist_data            (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #4.1665 clk = ~clk;

  function automatic vsb_stream make_stream(int unsigned seed, bit with_sync, int sync_position);
    vsb_stream stream = new(seed);
    stream.with_sync = with_sync;
    stream.sync_position = sync_position;
    stream.repair_windows.delete();
    stream.quiet_end = -stream.span;
    stream.noise_sigma = 4 * 1024;
    stream.add_phase(-100000, '{0, -12, 20, 60}, '{15565, 1966, 2458, 1229});
    stream.build(0, LAST);
    return stream;
  endfunction

  initial begin
    eq_model model = new(LANES);
    vsb_stream data = make_stream(11, 0, 0);
    vsb_stream first_signal = make_stream(12, 1, FIRST_SYNC);
    vsb_stream second_signal = make_stream(14, 1, SECOND_SYNC);
    int mismatches = 0;
    int locks = 0;
    int losses = 0;
    bit corrupt = 0;
    bit was_locked = 0;

    // With +corrupt the model sees the second sync of the second signal inverted, so it
    // locks a segment after the RTL, which the check must catch.
    if ($test$plusargs("corrupt")) corrupt = 1;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int position = 0; position <= LAST; position++) begin
      int sample;
      bit valid;
      bit rtl_flag;

      if (position < DATA_END) begin
        sample = data.sample_at(position);
        valid = 1;
      end else if (position < SIGNAL_END) begin
        sample = first_signal.sample_at(position);
        valid = 1;
      end else if (position < QUIET_END) begin
        sample = 0;
        valid = 0;
      end else if (position < NOISE_END) begin
        sample = data.sample_at(position);
        valid = 1;
      end else if (position >= GAP_START && position < GAP_END) begin
        sample = 0;
        valid = 0;
      end else begin
        sample = second_signal.sample_at(position);
        valid = 1;
      end

      // Inputs change on the falling edge, away from the gated clocks' rising edges.
      @(negedge clk);
      entry_valid = 1'b1;
      entry_sample = sample[9:0];
      entry_flag = valid;
      entry_index = position[15:0];
      @(negedge clk);
      rtl_flag = seg_flag;
      entry_valid = 1'b0;

      if (corrupt && position == SECOND_SYNC + SEGMENT) model.push_entry(-sample & 10'h3ff, valid);
      else model.push_entry(sample & 10'h3ff, valid);
      if (rtl_flag !== model.seg_flag[position & RING_MASK]) begin
        if (mismatches < 10) $display("entry %0d: seg_flag %b, model %b", position, rtl_flag, model.seg_flag[position & RING_MASK]);
        mismatches++;
      end

      repeat (ENTRY_CYCLES - 2) @(negedge clk);
      if (seg_lock !== model.locked) begin
        if (mismatches < 10) $display("entry %0d: seg_lock %b, model %b", position, seg_lock, model.locked);
        mismatches++;
      end
      if (seg_lock && !was_locked) begin
        $display("entry %0d: lock", position);
        locks++;
      end
      if (!seg_lock && was_locked) begin
        $display("entry %0d: lock lost", position);
        losses++;
      end
      was_locked = seg_lock;
    end

    $display("%0d entries, %0d locks, %0d losses, %0d mismatches with the model", LAST + 1, locks, losses, mismatches);
    if (mismatches > 0) $fatal(1, "FAIL tracker against the model");
    if (locks < 3 || losses < 2) $fatal(1, "FAIL the stream did not lock, lose and lock again twice");
    $display("PASS tracker against the model");
    $finish;
  end

endmodule
