// Stimulus plans of the testbench runs: streams and timed SPI and reset actions.
`timescale 1ns/1ps
package test_plan_pkg;
  import vsb_stream_pkg::*;

  typedef enum int {
    ACT_WRITE,          // SPI write, checked by a read-back in the frame after
    ACT_READ,           // SPI read of one register, compared with the model
    ACT_STATUS,         // SPI reads of every status register
    ACT_PROFILE_READS,  // PROFILE_DATA at data addresses, compared with the model
    ACT_SOFT_RESET,     // CONTROL.SOFT_RESET set
    ACT_SOFT_RELEASE,   // CONTROL.SOFT_RESET cleared; the next epoch starts
    ACT_RESET,          // rst_n pulse; the next epoch starts
    ACT_BIST,           // BIST start from the datapath's current state
    ACT_BIST_WAIT,      // poll until BIST is done and check the result
    ACT_CS_ABORT,       // a write frame cut short by spi_cs_n
    ACT_REGISTER_MAP,   // the register map checks of the spi run
    ACT_EXPECT,         // SPI read held to a value that the specification fixes
    ACT_TIMED_WRITE,    // ACT_WRITE whose frame ends at a set phase of in_clk
    ACT_PART_END,       // end checks of one part of a run of several
    ACT_END
  } action_kind_t;

  localparam int START_DELAY   = 1000;   // D after reset
  localparam int SPI_WRITE_ENTRIES = 73; // entries from the start of a write frame to its effect
  localparam int THROUGHPUT_END    = 4450;

  // latency run, epochs 1 and 2: four SPI moves each, down to D = 100 and up to 1,850.
  // Each request follows the previous move's DONE, and its save ends before the field
  // sync that its move is timed from is found.
  localparam int TOUR_LAG[2][4]     = '{'{384, 384, 132, -384}, '{-384, -384, -82, 384}};
  localparam int TOUR_DELAY[2][4]   = '{'{1000, 616, 232, 100}, '{1000, 1384, 1768, 1850}};
  localparam int TOUR_REQUEST[2][4] = '{'{2700, 5400, 7050, 9550}, '{2700, 5400, 7900, 10400}};
  localparam int TOUR_PHASE[2][4]   = '{'{2700, 4500, 6200, 8700}, '{2700, 4500, 7000, 9500}};
  localparam int TOUR_GAPS[2][4]    = '{'{9000, 9150, 10400, 10550}, '{8000, 8150, 10700, 10850}};
  localparam int TOUR_END[2]        = '{12700, 13100};

  // pre_echo run: pre-echoes stronger than the main path, first beyond the feedback
  // taps, then within them at a lag that fails and is blocked, then at another lag
  localparam int ECHO_FAR          = 2900;
  localparam int ECHO_NEAR         = 6350;
  localparam int ECHO_OTHER        = 17990;
  localparam int ECHO_END          = 21450;
  localparam int ECHO_FAR_CHECKS[2] = '{5200, 6850};

  // relocation run: entries where its steps start
  localparam int REL_ADAPT_OFF     = 3900;   // entry where the ADAPT write takes effect
  localparam int REL_AFTER_RESTORE = 13100;
  localparam int REL_SECOND        = 15500;
  localparam int REL_THIRD         = 18800;
  localparam int REL_FOURTH        = 22000;
  localparam int REL_END           = 30600;

  // SPI requests made with LMS on, the read delay D at each, and the entries before
  // each during which the centre entries must be invalid as well
  localparam int REL_ADAPTED[4]       = '{REL_AFTER_RESTORE + 300, REL_SECOND + 450, REL_THIRD + 450, REL_FOURTH};
  localparam int REL_ADAPTED_DELAY[4] = '{1000, 1100, 1300, 916};
  localparam int REL_ADAPTED_LEAD[4]  = '{150, 0, 0, 0};

  // The last of them fails and moves back at this entry, from D 1300 to 916.
  localparam int REL_RESTORE       = 29473;

  // errors run: LMS adapts until ADAPT goes off, the signal stops, lock is lost eight
  // segments later, and the signal returns
  localparam int ERR_ADAPT_OFF     = 3360;             // entry where the ADAPT write takes effect
  localparam int ERR_SIGNAL_OFF    = 3400;
  localparam int ERR_LOCK_LOST     = 80 + 11 * 832;    // eighth missed segment sync
  localparam int ERR_SIGNAL_BACK   = 9400;
  localparam int ERR_RELOCK        = 80 + 15 * 832;    // fourth sync after the return
  localparam int ERR_END           = ERR_RELOCK + 1300;

  // soft start runs: the lock on the fourth sync at 80 starts a run whose symbol 0 is
  // entry 2580, and a timed write at position p is first seen by the symbol of entry
  // p + 71 or p + 72, run symbols 2 and 3 of a group of four when p is 3 modulo 4
  localparam int FIRST_SYMBOL      = 80 + 3 * SEGMENT + 4;
  localparam int TIMED_WRITE_ENTRIES = 71;
  localparam int JOIN_START_WRITE  = FIRST_SYMBOL + 6 - TIMED_WRITE_ENTRIES;    // taken at slot 8
  localparam int JOIN_PARTIAL[4]   = '{3999, 4199, 4499, 4699};
  localparam int JOIN_END          = 6000;
  localparam int RELOCK_PARTIAL[2] = '{3199, 3399};
  localparam int RELOCK_LOST       = 80 + 11 * SEGMENT + 3;                   // entry that decides the loss
  localparam int RELOCK_JOIN_WRITE = RELOCK_LOST - 5 - TIMED_WRITE_ENTRIES;     // taken at the last slot before it
  localparam int RELOCK_LOCK       = 80 + 14 * SEGMENT + 3;                   // third sync after the return
  localparam int RELOCK_FIRST      = RELOCK_LOCK + 1;
  localparam int RELOCK_END        = RELOCK_LOCK + 1300;
  localparam int RELOCK_START_WRITE = RELOCK_FIRST + 10 - TIMED_WRITE_ENTRIES;  // taken at slot 12
  localparam int STOP_IN_START     = FIRST_SYMBOL + 10 - 72;                   // a frame that acts near symbol 10

  class plan_action;
    int epoch;
    int position;
    action_kind_t kind;
    int address;
    int data;
    int mask;
    string note;
  endclass

  class test_plan;
    string name;
    int    in_clk_cycles;      // in_clk period in clk cycles, 0 for 92.9 ns
    int    slow_epoch;         // a window of positions in one epoch with a longer in_clk period
    int    slow_from;
    int    slow_to;
    int    slow_cycles;
    int    end_position;       // position in the last epoch where the run ends
    int    epochs;
    plan_action actions[$];
    string parts[$];           // tests of the run, in order, each from a reset
    int    part_first[$];      // first epoch of each
    int    base;               // first epoch of the part being built
    bit    unknown;

    function new(string test_name);
      name = test_name;
      in_clk_cycles = 0;
      slow_epoch = -1;
      slow_from = 0;
      slow_to = 0;
      slow_cycles = 0;
      epochs = 1;
      unknown = 0;

      // A run of several tests takes them one after the other, each ended by its own checks and
      // an rst_n pulse, and each with its own epochs, positions and streams. The register map of
      // spi starts epochs that its plan does not list, so spi can only be the last part.
      split_names(test_name);
      foreach (parts[k]) begin
        base = (k == 0) ? 0 : epochs;
        part_first.push_back(base);
        build_actions(parts[k]);
        if (k + 1 < parts.size()) begin
          add(epochs - 1 - base, end_position, ACT_PART_END);
          add(epochs - 1 - base, end_position, ACT_RESET);
        end
      end
    endfunction

    function void split_names(string text);
      int start = 0;
      for (int k = 0; k <= text.len(); k++) begin
        if (k == text.len() || text[k] == ",") begin
          parts.push_back(text.substr(start, k - 1));
          start = k + 1;
        end
      end
    endfunction

    // the part that an epoch belongs to, and its epoch within that part
    function int part_index(int epoch);
      int index = 0;
      foreach (part_first[k])
        if (part_first[k] <= epoch) index = k;
      return index;
    endfunction

    function string part_name(int epoch);
      return parts[part_index(epoch)];
    endfunction

    function void add(int epoch, int position, action_kind_t kind, int address = 0, int data = 0,
                      int mask = 16'hffff, string note = "");
      plan_action item = new;
      epoch += base;
      item.epoch = epoch;
      item.position = position;
      item.kind = kind;
      item.address = address;
      item.data = data;
      item.mask = mask;
      item.note = note;
      // keep the list in epoch and position order, equal keys in insertion order
      for (int k = actions.size(); k >= 0; k--) begin
        if (k == 0 || actions[k - 1].epoch < epoch ||
            (actions[k - 1].epoch == epoch && actions[k - 1].position <= position)) begin
          actions.insert(k, item);
          break;
        end
      end
      if (epoch + 1 > epochs) epochs = epoch + 1;
    endfunction

    // The tracker must lock on the fourth segment sync of a stream.
    function void expect_lock(int epoch, int first_sync);
      expect_bits(epoch, first_sync + 3 * SEGMENT + 12, 8'h0c, 16'h0001, 16'h0001, "SEG_LOCK by the fourth segment sync");
    endfunction

    function void expect_bits(int epoch, int position, int address, int mask, int value, string note);
      add(epoch, position, ACT_EXPECT, address, value, mask, note);
    endfunction

    // STREAMS

    // No stream has a gap where the equalizer starts, because the first entry it
    // serves and the zero DFE history before that symbol must be seen at the pads.
    function vsb_stream stream_for(int run_epoch, int unsigned seed);
      string name = part_name(run_epoch);
      int epoch = run_epoch - part_first[part_index(run_epoch)];
      vsb_stream stream = new(seed + 101 * epoch);
      stream.noise_sigma = 4 * 1024;
      case (name)
        "full_load", "throughput": begin
          stream.add_phase(-100000, '{0, -12, 20, 60}, '{15565, 1966, 2458, 1229});
          if (name == "full_load") without_repair(stream);
        end
        "partial_load": begin
          stream.add_phase(-100000, '{0}, '{16384});
          without_repair(stream);
        end
        "idle", "spi", "bist_idle": begin
          stream.with_sync = 0;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{}, '{});
          if (name == "bist_idle" && epoch == 1) begin
            stream = new(seed + 7);
            stream.noise_sigma = 4 * 1024;
            stream.add_phase(-100000, '{0, -12, 20}, '{15565, 1966, 2458});
          end
        end
        "errors": begin
          if (epoch == 0) begin
            stream.with_sync = 0;
            stream.add_phase(-100000, '{0, 15}, '{13107, 3277});
          end else begin
            stream.add_phase(-100000, '{0, 15}, '{15565, 2458});
            stream.add_gap(ERR_ADAPT_OFF - START_DELAY - 32 - 60, 120, 1);
            // The samples read last before the loss are invalid, so that the FFE history
            // holds zeros whether or not the entry that loses lock is served.
            stream.add_gap(ERR_LOCK_LOST - START_DELAY - 120, 150, 0);
            stream.add_phase(ERR_SIGNAL_OFF, '{}, '{});
            stream.add_phase(ERR_SIGNAL_BACK, '{0, 15}, '{15565, 2458});
            stream.repair_windows.push_back((ERR_RELOCK - stream.sync_position) / SEGMENT - 3);
          end
        end
        "resets", "bist_traffic": begin
          stream.add_phase(-100000, '{0, -12, 20}, '{15565, 1966, 2458});
          add_signature_gaps(stream, 2, '{100, 250, 400, 550});
          if (name == "resets") without_repair(stream);
        end
        "pre_echo": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0280;
          stream.field_period = 2;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(ECHO_FAR, '{0, -150}, '{8192, 11469});
          stream.add_phase(ECHO_NEAR, '{0, -100}, '{8192, 11469});
          stream.add_phase(ECHO_OTHER, '{0, -90}, '{8192, 11469});
        end
        "latency": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.add_phase(-100000, '{0}, '{11469});
          if (epoch == 0) begin
            stream.add_phase(2700, '{0, -144, 240}, '{9011, 7373, 7373});
          end else begin
            // Two paths at a time: the one the equalizer is on and the one it moves to
            // next, so that the tracker always follows a real path.
            int tour = epoch - 1;
            int path = 0;
            // From D = 1,731 up a move falls inside the correlation of the second segment
            // after its field sync, so on the way up that segment must not carry one.
            stream.field_period = (tour == 0) ? 2 : 3;
            for (int step = 0; step < 4; step++) begin
              int next = path + TOUR_LAG[tour][step];
              stream.add_phase(TOUR_PHASE[tour][step], '{path, next}, '{8192, 8192});
              path = next;
            end
            foreach (TOUR_GAPS[tour][k]) stream.add_gap(TOUR_GAPS[tour][k], 2 + k % 2, 0);
          end
          add_signature_gaps(stream, 2, '{100, 250});
        end
        "relocation": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0280;
          // ADAPT goes off while these centre entries are invalid, so the change is exact
          stream.add_gap(REL_ADAPT_OFF - START_DELAY - 32 - 60, 120, 1);
          // Fields every second segment keep the restore, nine segments after
          // its move, off the correlation of a field sync.
          stream.field_period = 2;
          without_repair(stream);
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(3000, '{0, -24}, '{8192, 11469});
          stream.add_phase(REL_AFTER_RESTORE, '{0, -100, -300}, '{8192, 7373, 7373});
          stream.add_phase(REL_THIRD, '{-300, 84}, '{9830, 7373});
          // With LMS on, the symbols that may see a coefficient save have invalid centre
          // entries, so that the updates they skip do not depend on the copy's cycles.
          foreach (REL_ADAPTED[k])
            add_save_gap(stream, REL_ADAPTED[k], REL_ADAPTED_DELAY[k], REL_ADAPTED_LEAD[k]);
          add_restore_gap(stream, REL_RESTORE, 1300, 916);
        end
        "enable_writes", "join_relock": begin
          // echoes in most lanes, so that a lane that joins late or leaves shows at the pads
          stream.add_phase(-100000, '{0, -12, -25, 20, 45, 70, 95, 120}, '{15565, 1311, 655, 1311, 819, 655, 655, 492});
          stream.lock_by_fourth = 1;
          if (name == "join_relock") begin
            // no field sync in the segments of the relock, whose repair cannot move a PN511 stretch
            stream.field_period = 6;
            stream.add_phase(ERR_SIGNAL_OFF, '{}, '{});
            stream.add_phase(ERR_SIGNAL_BACK, '{0, -12, -25, 20, 45, 70, 95, 120},
                             '{15565, 1311, 655, 1311, 819, 655, 655, 492});
            stream.repair_windows.push_back((RELOCK_LOCK - stream.sync_position) / SEGMENT - 2);
          end
        end
        "start_stops": begin
          stream.add_phase(-100000, '{0, -12, 20, 60}, '{15565, 1966, 2458, 1229});
          stream.lock_by_fourth = 1;
        end
        default: begin
          stream.add_phase(-100000, '{0}, '{16384});
        end
      endcase
      return stream;
    endfunction

    // invalid centre entries for every symbol from lead entries before the write
    // frame of an SPI request to the end of the widest save window after it
    function void add_save_gap(vsb_stream stream, int request, int delay, int lead);
      int first_centre = request - lead + SPI_WRITE_ENTRIES - 8 - delay - 34 - 20;
      int last_centre = request + SPI_WRITE_ENTRIES + 8 + 90 - delay - 32 + 20;
      stream.add_gap(first_centre, last_centre - first_centre + 1, 1);
    endfunction

    // The data before the fourth sync are left as drawn, and the tracker must lock on it.
    function void without_repair(vsb_stream stream);
      stream.repair_windows.delete();
      stream.lock_by_fourth = 1;
    endfunction

    // A restore moves back on symbol restore and may overlap the updates of the symbols
    // from three before it to 88 after it. Their centre flags follow the FFE history,
    // so they come from the entries read 32 symbols earlier, on both sides of the move.
    function void add_restore_gap(vsb_stream stream, int restore, int delay_before, int delay_after);
      stream.add_gap(restore - 40 - delay_before, 43, 1);
      stream.add_gap(restore - 3 - delay_after, 66, 1);
    endfunction

    // gaps of 1 to 5 entries in the data part of a segment, as a latency signature
    function void add_signature_gaps(vsb_stream stream, int segment, int offsets[$]);
      foreach (offsets[k])
        stream.add_gap(stream.sync_position + segment * SEGMENT + offsets[k], 1 + (segment + k) % 5, 0);
    endfunction

    // ACTIONS

    function void build_actions(string name);
      case (name)
        "full_load": begin
          add(0, 200, ACT_STATUS);
          add(0, 3950, ACT_STATUS);
          end_position = 4460;
        end
        "partial_load": begin
          add(0, 20, ACT_WRITE, 8'h04, 16'h003f);
          add(0, 20, ACT_WRITE, 8'h05, 16'h0000);
          add(0, 3950, ACT_STATUS);
          end_position = 4460;
        end
        "idle": begin
          add(0, 2000, ACT_STATUS);
          add(0, 3950, ACT_STATUS);
          end_position = 4460;
        end
        "throughput": begin
          in_clk_cycles = 11;
          add(0, 3000, ACT_STATUS);
          // After the throughput window, the largest LMS step (STEP = 0) drives the
          // coefficients of one FFE and one DFE lane into their limits. No other lane
          // is on, so a clamped coefficient still moves the outputs.
          add(0, THROUGHPUT_END, ACT_SOFT_RESET);
          add(0, THROUGHPUT_END, ACT_WRITE, 8'h02, 16'h0000);
          add(0, THROUGHPUT_END, ACT_WRITE, 8'h03, 16'h0008);
          add(0, THROUGHPUT_END, ACT_WRITE, 8'h04, 16'h0080);
          add(0, THROUGHPUT_END, ACT_WRITE, 8'h05, 16'h0000);
          add(0, THROUGHPUT_END, ACT_SOFT_RELEASE);
          add(1, 3950, ACT_STATUS);
          end_position = 4460;
        end
        "errors": begin
          add(0, 1700, ACT_STATUS);
          add(0, 2600, ACT_SOFT_RESET);
          add(0, 2700, ACT_SOFT_RELEASE);
          add(1, ERR_ADAPT_OFF - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000c);
          add(1, ERR_SIGNAL_OFF, ACT_STATUS);
          add(1, ERR_SIGNAL_BACK + 100, ACT_STATUS);
          add(1, ERR_END - 500, ACT_STATUS);
          // In_clk slows down around the loss of lock, so that the centre-tap write
          // after it falls between two symbols and must clock the lanes by itself.
          slow_epoch = 1;
          slow_from = ERR_LOCK_LOST - 200;
          slow_to = ERR_LOCK_LOST + 200;
          slow_cycles = 24;
          end_position = ERR_END;
        end
        "resets": begin
          for (int epoch = 0; epoch < 3; epoch++) expect_lock(epoch, 80);
          add(0, 3000, ACT_RESET);
          add(1, -8, ACT_READ, 8'h00);
          add(1, -8, ACT_WRITE, 8'h09, 16'h0345);
          add(1, 3000, ACT_SOFT_RESET);
          add(1, 3100, ACT_SOFT_RELEASE);
          add(2, -8, ACT_READ, 8'h09);
          add(2, 1500, ACT_CS_ABORT, 8'h02, 16'h0011);
          add(2, 1500, ACT_READ, 8'h02);
          add(2, 3500, ACT_STATUS);
          end_position = 4100;
        end
        "pre_echo": begin
          // The fields at 3478 and 5142 flag a pre-echo at -150, beyond the feedback taps,
          // and request nothing. The field at 6806 flags -100 and moves at 9406; the watch
          // fails and restores at about 16160, which blocks -100. The field at 16790 flags
          // -100 again and requests nothing, and the field at 18454 flags -90 and moves.
          // The profile of the field at 8470 overlaps the first move, and its request is
          // refused while that relocation runs, so REFUSED is left out at 18436.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0280);
          add(0, 0, ACT_WRITE, 8'h07, 16'h09c4);
          add(0, 0, ACT_WRITE, 8'h09, 16'h0000);
          add(0, 0, ACT_WRITE, 8'h01, 16'h000c);
          foreach (ECHO_FAR_CHECKS[k]) begin
            expect_bits(0, ECHO_FAR_CHECKS[k], 8'h0c, 16'h00f8, 16'h0008, "pre-echo at -150 flagged, no request");
            expect_bits(0, ECHO_FAR_CHECKS[k], 8'h0d, 16'h03ff, -150 & 16'h03ff, "peak lag");
            expect_bits(0, ECHO_FAR_CHECKS[k], 8'h0b, 16'h07ff, START_DELAY, "read delay");
          end
          expect_bits(0, 8536, 8'h0c, 16'h00f0, 16'h0010, "pre-echo at -100 requested");
          expect_bits(0, 9636, 8'h0b, 16'h07ff, START_DELAY + 100, "read delay after the move to -100");
          expect_bits(0, 18436, 8'h0c, 16'h00d8, 16'h0048, "pre-echo at the restored lag, no request");
          expect_bits(0, 18436, 8'h0d, 16'h03ff, -100 & 16'h03ff, "peak lag");
          expect_bits(0, 18436, 8'h0b, 16'h07ff, START_DELAY, "read delay after the restore");
          expect_bits(0, ECHO_END - 200, 8'h0b, 16'h07ff, START_DELAY + 90, "read delay after the move to -90");
          end_position = ECHO_END;
        end
        "spi": begin
          add(0, 0, ACT_REGISTER_MAP);
          end_position = 200;
        end
        "bist_idle": begin
          add(0, 300, ACT_BIST);
          add(0, 300, ACT_BIST_WAIT);
          add(1, 3500, ACT_STATUS);
          end_position = 4100;
        end
        "bist_traffic": begin
          add(0, 3200, ACT_BIST);
          add(0, 3200, ACT_SOFT_RESET);
          add(0, 3200, ACT_BIST_WAIT);
          add(0, 3200, ACT_SOFT_RELEASE);
          add(1, 3500, ACT_STATUS);
          end_position = 4100;
        end
        "latency": begin
          // LMS stays off, since a relocation holds it only while the copies run and
          // those take a fixed number of cycles, not of entries. The first epoch stays
          // at D = 1,000. The second moves down to D = 100 and takes a move by -384 from
          // there, the third moves up to 1,850 and takes a move by +384. Each starts
          // from rst_n, released at another phase of in_clk.
          for (int epoch = 0; epoch < 3; epoch++) begin
            add(epoch, 0, ACT_WRITE, 8'h06, 16'h0300);
            add(epoch, 0, ACT_WRITE, 8'h01, 16'h0004);
            add(epoch, 0, ACT_WRITE, 8'h07, 16'h09c4);
            add(epoch, 0, ACT_WRITE, 8'h09, 16'hffff);
          end
          add(0, 4150, ACT_RESET);
          for (int tour = 0; tour < 2; tour++) begin
            for (int step = 0; step < 4; step++) begin
              add(1 + tour, TOUR_REQUEST[tour][step], ACT_WRITE, 8'h0a, TOUR_LAG[tour][step] & 16'h3ff);
              expect_bits(1 + tour, TOUR_REQUEST[tour][step] - 150, 8'h0b, 16'h07ff, TOUR_DELAY[tour][step],
                          "read delay before the next move");
            end
            add(1 + tour, TOUR_END[tour] - 700, ACT_STATUS);
          end
          add(1, TOUR_END[0], ACT_RESET);
          end_position = TOUR_END[1];
        end
        "relocation": begin
          // LMS adapts until shortly before the automatic request, whose save may fall
          // anywhere in a window of about 1,000 entries, and is on again for the SPI
          // requests. Their saves and the last restore hold LMS for a number of cycles,
          // not of entries, so the symbols they may meet have invalid centre entries.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0280);
          add(0, 0, ACT_WRITE, 8'h01, 16'h000e);             // automatic relocation on
          expect_lock(0, 150);
          add(0, 0, ACT_WRITE, 8'h07, 16'h09c4);
          add(0, REL_ADAPT_OFF - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000c);   // ADAPT off
          add(0, 3300, ACT_STATUS);
          add(0, 5200, ACT_WRITE, 8'h01, 16'h0004);           // automatic relocation off
          add(0, 5250, ACT_PROFILE_READS, 0);
          add(0, 6850, ACT_PROFILE_READS, 1);                 // while the next profile writes
          add(0, 8000, ACT_STATUS);
          add(0, 8500, ACT_WRITE, 8'h0a, -50 & 16'h3ff);      // refused while one runs
          add(0, 8700, ACT_STATUS);
          add(0, REL_AFTER_RESTORE, ACT_WRITE, 8'h09, 16'hffff);
          add(0, REL_ADAPTED[0] - REL_ADAPTED_LEAD[0], ACT_WRITE, 8'h01, 16'h0006);   // ADAPT on
          add(0, REL_ADAPTED[0], ACT_WRITE, 8'h0a, -100 & 16'h3ff);
          add(0, REL_ADAPTED[0], ACT_STATUS);
          add(0, REL_SECOND, ACT_STATUS);
          add(0, REL_ADAPTED[1], ACT_WRITE, 8'h0a, -200 & 16'h3ff);
          add(0, REL_THIRD, ACT_STATUS);
          add(0, REL_ADAPTED[2], ACT_WRITE, 8'h0a, 384);
          add(0, REL_ADAPTED[3], ACT_WRITE, 8'h0a, -384 & 16'h3ff);
          add(0, REL_ADAPTED[3], ACT_WRITE, 8'h09, 16'h0000);      // the last one restores
          add(0, REL_ADAPTED[3], ACT_STATUS);
          add(0, REL_END - 500, ACT_STATUS);
          end_position = REL_END;
        end
        "enable_writes": begin
          // FFE lane 4 leaves at slot 8 of the start and comes back, then the lanes go down to
          // the partial-load set and back to all ones, each write taken at a known slot
          add(0, JOIN_START_WRITE, ACT_TIMED_WRITE, 8'h03, 16'h002f);
          add(0, 2799, ACT_TIMED_WRITE, 8'h03, 16'h003f);
          add(0, JOIN_PARTIAL[0], ACT_TIMED_WRITE, 8'h03, 16'h000c);
          add(0, JOIN_PARTIAL[1], ACT_TIMED_WRITE, 8'h04, 16'h003f);
          add(0, JOIN_PARTIAL[2], ACT_TIMED_WRITE, 8'h03, 16'h003f);
          add(0, JOIN_PARTIAL[3], ACT_TIMED_WRITE, 8'h04, 16'h0fff);
          add(0, JOIN_END - 500, ACT_STATUS);
          end_position = JOIN_END;
        end
        "join_relock": begin
          // Partial load before the signal stops. FFE lanes 1, 4 and 0 join at the last slot
          // before the loss and lane 5 never does. The relock starts with LMS on, since the
          // histories hold valid entries, and a write in that start adds DFE lanes 6 to 11.
          add(0, RELOCK_PARTIAL[0], ACT_TIMED_WRITE, 8'h03, 16'h000c);
          add(0, RELOCK_PARTIAL[1], ACT_TIMED_WRITE, 8'h04, 16'h003f);
          add(0, RELOCK_JOIN_WRITE, ACT_TIMED_WRITE, 8'h03, 16'h003f);
          add(0, RELOCK_START_WRITE, ACT_TIMED_WRITE, 8'h04, 16'h0fff);
          add(0, ERR_SIGNAL_BACK + 100, ACT_STATUS);
          add(0, RELOCK_END - 500, ACT_STATUS);
          end_position = RELOCK_END;
        end
        "start_stops": begin
          // A soft reset and a BIST start inside the start, and a lane enable write as the
          // first access after each. DFE lane 5 stays off in the last run, so that a write
          // lost after BIST leaves the echo at 60 uncancelled.
          add(0, STOP_IN_START, ACT_SOFT_RESET);
          add(0, STOP_IN_START, ACT_SOFT_RELEASE);
          add(1, -8, ACT_WRITE, 8'h03, 16'h001e);
          add(1, -8, ACT_WRITE, 8'h04, 16'h00f0);
          add(1, STOP_IN_START, ACT_BIST);
          add(1, STOP_IN_START, ACT_BIST_WAIT);
          add(2, -8, ACT_WRITE, 8'h04, 16'h0fdf);
          add(2, -8, ACT_WRITE, 8'h03, 16'h003f);
          add(2, 3500, ACT_STATUS);
          end_position = 4100;
        end
        default: begin
          end_position = 1000;
          unknown = 1;
        end
      endcase
    endfunction

  endclass

endpackage
