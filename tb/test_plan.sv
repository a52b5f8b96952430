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
    ACT_PHASED_SOFT_RESET, // ACT_SOFT_RESET whose frame ends data ns after an in_clk edge
    ACT_PHASED_BIST,    // ACT_BIST whose frame ends data ns after an in_clk edge
    ACT_STOPPED_SOFT_RESET, // SOFT_RESET set and cleared while in_clk is stopped; the next epoch starts
    ACT_STOPPED_BIST,   // a whole BIST run while in_clk is stopped; the next epoch starts
    ACT_PART_END,       // end checks of one part of a run of several
    ACT_STOP_IN_CLK,    // in_clk stops low, after the outputs of the epoch so far are checked
    ACT_START_IN_CLK,   // in_clk runs again
    ACT_TIMED_REQUEST,  // RELOC_REQUEST whose frame ends just after an in_clk edge
    ACT_COUNTED_REQUEST, // RELOC_REQUEST whose 32nd spi_sclk rise comes a count of clk cycles after its entry's in_clk edge
    ACT_END
  } action_kind_t;

  localparam int START_DELAY   = 1000;   // D after reset
  localparam int LATENCY_ENTRIES = 2000;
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

  // move_relock part, at one entry every 11 cycles: a move by +MR_LAG onto a post-echo, which
  // then fades, so that the tracker loses the moved path and locks again on the main path
  localparam int MR_LAG            = 130;
  localparam int MR_ECHO           = 3000;
  localparam int MR_REQUEST        = 3300;
  localparam int MR_FADE           = 6900;
  localparam int MR_FADE_SEGMENT   = 8;       // first segment of the moved path after the fade
  localparam int MR_RELOCK_SEGMENT = 13;      // first of the repaired syncs of the relock
  localparam int MR_END            = 15400;

  // launch_phase part: a soft reset and a BIST start in traffic, each from a frame that ends at
  // this phase of in_clk, so that a clear that is not timed by in_clk falls late in its cycle
  localparam int LAUNCH_STOP       = 3800;
  localparam int LAUNCH_PHASE_NS   = 40;

  // in_clk_stops part: in_clk stops with both FIFOs in traffic, a soft reset and later a BIST run
  // come and go while it stands, and the datapath restarts once in_clk runs again
  localparam int STOP_TRAFFIC      = 605;
  localparam int STOP_END          = 4100;

  // loss_watch and loss_wait: a main path and a pre-echo at -LOSS_LAG, a request for the pre-echo,
  // and a stretch of invalid entries that loses the lock, in the watch of the move or while the
  // request waits for its field sync. The signal comes back stronger on the main path, whose third
  // and fourth syncs after the return carry no field sync, and the tracker locks on it again.
  localparam int LOSS_LAG          = 100;
  localparam int LOSS_WATCH_REQUEST = 3300;                        // before the field sync at 3478 is found
  localparam int LOSS_WATCH_GAP[2] = '{4000, 12320};               // from after the move is armed
  localparam int LOSS_WAIT_REQUEST = 5150;                         // after its field's profile ends
  localparam int LOSS_WAIT_GAP[2]  = '{5400, 13100};
  localparam int LOSS_WATCH_END    = 26000;
  localparam int LOSS_WAIT_END     = 22600;

  // move_field, move_low and restore_flags: moves by -96, whose last old symbol has its centre on
  // the moved field-sync index, and a restore by +2, whose symbol m + 3 has its centre on the
  // restored one
  localparam int FLAG_REQUEST      = 3300;
  localparam int FLAG_LAG          = -96;
  localparam int FLAG_END          = 7200;
  localparam int LOW_REQUEST[3]    = '{2700, 5400, 7050};
  localparam int LOW_LAG[3]        = '{384, 384, -96};
  localparam int LOW_PHASE[3]      = '{2700, 4500, 6200};
  localparam int LOW_END           = 12200;
  localparam int RESTORE_LAG       = -2;
  localparam int RESTORE_PHASE     = 3400;
  localparam int RESTORE_BACK      = 11300;                 // the moved path fades after the restore
  localparam int RESTORE_END       = 14000;

  // pre_echo_kept runs: a pre-echo at -16 stronger than the main path. The SPI request
  // follows the profile of the field at 3478, and the automatic one comes from the field
  // at 10134, the first whose profile sees the pre-echo above the margin. Each move comes
  // at the field sync after its request, and the decisions of the last segment are held
  // to the pre-echo's symbols.
  localparam int KEPT_LAG           = -16;
  localparam int KEPT_REQUEST       = 5450;
  localparam int KEPT_END           = 25000;
  localparam int KEPT_AUTO_ADAPT_OFF = 10600;   // ADAPT off over the save window of the automatic request
  localparam int KEPT_AUTO_ADAPT_ON  = 12100;
  localparam int KEPT_AUTO_END      = 29000;

  // pre_echo_inverted: the pre-echo is an inverted path, so no profile flags it. The SPI request by
  // its lag moves at the field sync W = 8470 onto the setting of negative sign.
  localparam int INVERTED_LAG       = -20;
  localparam int INVERTED_CHECKS[2] = '{5400, 6900};
  localparam int INVERTED_REQUEST   = 7450;
  localparam int INVERTED_END       = 12200;

  // reach_lanes: a pre-echo at -100 beyond the feedback taps of DFE lanes 0 to 5
  localparam int LANES_REACH_LAG    = -100;
  localparam int LANES_REACH_END    = 5600;

  // clock_stop: in_clk stops for a soft reset in traffic and for a BIST run
  localparam int STOP_SOFT_RESET    = 3800;
  localparam int STOP_BIST          = 4100;

  // refused_cut: the stream and the move of loss_watch, a request during the watch, and the lock
  // lost at entry 10037, three segments after the request
  localparam int CUT_REFUSED_REQUEST = 7450;
  localparam int CUT_END            = 10600;

  // Automatic requests that must not repeat or be refused. negative_echo: a pre-echo of the
  // opposite sign, which the tracker cannot follow. auto_overlap: a pre-echo at -20, whose move
  // comes while the profile of its own field runs, at D = 1,000 and at D = 650 after a kept move
  // by +350. partial_reach: pre-echoes beyond (-100) and within (-60) the feedback taps of DFE
  // lanes 0 to 5.
  localparam int NEGATIVE_END      = 21000;
  localparam int OVERLAP_LAG       = -20;
  localparam int OVERLAP_UP        = 350;
  localparam int OVERLAP_UP_REQUEST = 2700;
  localparam int OVERLAP_AUTO      = 7300;     // AUTO set, once the move by +350 is kept
  localparam int OVERLAP_END[2]    = '{9000, 13000};
  localparam int REACH_FAR         = -100;
  localparam int REACH_NEAR        = -60;
  localparam int REACH_END[2]      = '{6500, 9000};

  // save_after_loss, at one entry every 11 cycles: LMS trains FFE tap 0 on a pre-echo at -32, the
  // signal stops until the lock is lost, and a request by +130 is taken in the cycles after the loss
  // while the centre-tap write is still pending. After the relock the move onto a post-echo at +130
  // is restored, with LMS off, so that the outputs show the saved set.
  localparam int TIMED_REQUEST_ENTRIES = 72;   // at 11 cycles an entry, a timed request at p follows the edge of p + 72
  localparam int AFTER_LOSS_ECHO    = -32;
  localparam int AFTER_LOSS_LAG     = 130;
  localparam int AFTER_LOSS_OFF     = 9000;
  localparam int AFTER_LOSS_LOST    = 150 + 18 * SEGMENT + 3;   // entry that decides the loss
  localparam int AFTER_LOSS_REQUEST = AFTER_LOSS_LOST + 1 - TIMED_REQUEST_ENTRIES;
  localparam int AFTER_LOSS_BACK    = 15500;
  localparam int AFTER_LOSS_END     = 31000;

  // profile_meet, at one entry every 12 cycles: a main path of 0.33, a pre-echo of 0.55 at -9 and a
  // post-echo of 0.3. The pre-echo falls to 0.45 between the windows of the profiles of the field
  // syncs at 3478 and W = MEET_FIELD, and in each of two epochs a request by -9 meets the end of the
  // profile of W. A request whose 32nd spi_sclk rise comes MEET_BOUNDARY cycles after the in_clk edge
  // of entry W + 642 still finds the results of the profile before, and one a cycle later those of W.
  localparam int MEET_LAG           = -9;
  localparam int MEET_POST          = 20;
  localparam int MEET_ECHO          = 2700;
  localparam int MEET_FIELD         = 150 + 6 * SEGMENT;
  localparam int MEET_BOUNDARY      = 10146;
  localparam int MEET_BEFORE[2]     = '{16, 8};    // cycles from the request's 32nd spi_sclk rise to the boundary
  localparam int MEET_END           = 9400;

  // A restore would move back at these entries. The symbols that may see its write-back have
  // invalid centre entries, so that a run whose move is restored still reaches its end checks.
  localparam int KEPT_RESTORE       = 17825;
  localparam int KEPT_AUTO_RESTORE  = 24481;

  // margin_move: one path of gain 0.9 up to the lock, then a main path of 0.46 and a pre-echo of
  // 0.54, which passes the reset RELOC_MARGIN by about 4%. The seed draws the lag from -4 to -103.
  // The profile of the field at 3478 requests the move, which comes at the field sync 10134, and a
  // restore would move back at KEPT_RESTORE.
  localparam int MARGIN_LAG_NEAR    = 4;
  localparam int MARGIN_LAG_FAR     = 103;
  localparam int MARGIN_ADAPT_OFF   = 3944;    // ADAPT off over the save window of the request
  localparam int MARGIN_ADAPT_ON    = 5444;
  localparam int MARGIN_WATCH_READS = 12400;   // SEGMENT_ERROR read once a segment from here
  localparam int MARGIN_CHECKS      = 17950;   // after the write-back of a restore
  localparam int MARGIN_END         = 18600;

  // error energy >>> 16 of the last segment of a kept move, a quarter of CONV_THRESHOLD at reset
  localparam int MARGIN_ERROR_MAX   = 64;

  function automatic int margin_lag(int unsigned seed);
    int unsigned state = seed ^ 32'h2545f491;
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return -(MARGIN_LAG_NEAR + int'(state % (MARGIN_LAG_FAR - MARGIN_LAG_NEAR + 1)));
  endfunction

  class plan_action;
    int epoch;
    int position;
    action_kind_t kind;
    int address;
    int data;
    int mask;
    string note;
    int cycles;         // the count of ACT_COUNTED_REQUEST
  endclass

  class test_plan;
    string name;
    int    in_clk_cycles;      // in_clk period of the part being built in clk cycles, 0 for 92.9 ns
    int    part_cycles[$];     // the same for each part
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
    int    decision_epoch[$];  // windows of entries whose decisions must equal a path's symbols
    int    decision_from[$];
    int    decision_to[$];
    int    decision_path[$];   // delay of that path
    int unsigned seed;

    function new(string test_name, int unsigned run_seed = 1);
      name = test_name;
      seed = run_seed;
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
        in_clk_cycles = 0;
        build_actions(parts[k]);
        part_cycles.push_back(in_clk_cycles);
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

    function int clk_cycles(int epoch);
      return part_cycles[part_index(epoch)];
    endfunction

    function void add(int epoch, int position, action_kind_t kind, int address = 0, int data = 0,
                      int mask = 16'hffff, string note = "", int cycles = 0);
      plan_action item = new;
      epoch += base;
      item.epoch = epoch;
      item.position = position;
      item.kind = kind;
      item.address = address;
      item.data = data;
      item.mask = mask;
      item.note = note;
      item.cycles = cycles;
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

    // The decisions of the last segment that leaves before the part ends.
    function void expect_decisions(int epoch, int path);
      decision_epoch.push_back(base + epoch);
      decision_from.push_back(end_position - LATENCY_ENTRIES - SEGMENT);
      decision_to.push_back(end_position - LATENCY_ENTRIES - 1);
      decision_path.push_back(path);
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
        "resets", "bist_traffic", "in_clk_stops": begin
          stream.add_phase(-100000, '{0, -12, 20}, '{15565, 1966, 2458});
          add_signature_gaps(stream, 2, '{100, 250, 400, 550});
          if (name != "bist_traffic") without_repair(stream);
        end
        "pre_echo_kept", "pre_echo_kept_auto": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          // A watch starts on a field sync, so a restore eight segments later meets the known
          // symbols of the next one.
          stream.field_period = 8;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{14746});
          if (name == "pre_echo_kept") begin
            stream.add_phase(2700, '{0, KEPT_LAG}, '{5734, 9830});
            add_save_gap(stream, KEPT_REQUEST, START_DELAY, 0);
            add_restore_gap(stream, KEPT_RESTORE, START_DELAY - KEPT_LAG, START_DELAY);
          end else begin
            // The pre-echo grows until a profile flags it: 0.25, 0.45 and, once the move is kept, 0.6
            stream.add_phase(2700, '{0, KEPT_LAG}, '{5734, 4096});
            stream.add_phase(9000, '{0, KEPT_LAG}, '{5734, 7373});
            stream.add_phase(20000, '{0, KEPT_LAG}, '{5734, 9830});
            stream.add_gap(KEPT_AUTO_ADAPT_OFF - START_DELAY - 32 - 60, 120, 1);
            stream.add_gap(KEPT_AUTO_ADAPT_ON - START_DELAY - 32 - 60, 120, 1);
            add_restore_gap(stream, KEPT_AUTO_RESTORE, START_DELAY - KEPT_LAG, START_DELAY);
          end
        end
        "margin_move": begin
          int lag = margin_lag(seed);
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          // The watch starts on the moved path's field sync, so a restore eight segments later
          // meets the known symbols of the next one.
          stream.field_period = 8;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{14746});
          stream.add_phase(2700, '{0, lag}, '{7537, 8847});
          stream.add_gap(MARGIN_ADAPT_OFF - START_DELAY - 32 - 60, 120, 1);
          stream.add_gap(MARGIN_ADAPT_ON - START_DELAY - 32 - 60, 120, 1);
          add_restore_gap(stream, KEPT_RESTORE, START_DELAY - lag, START_DELAY);
        end
        "negative_echo": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.field_period = 2;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{14746});
          stream.add_phase(2700, '{0, -20}, '{6554, -8192});
        end
        "auto_overlap": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.field_period = 2;
          stream.noise_sigma = 2 * 1024;
          if (epoch == 0) begin
            stream.add_phase(-100000, '{0}, '{14746});
            stream.add_phase(2700, '{0, OVERLAP_LAG}, '{8192, 9830});
          end else begin
            stream.add_phase(-100000, '{0}, '{14746});
            stream.add_phase(2700, '{0, OVERLAP_UP}, '{8192, 8192});
            stream.add_phase(OVERLAP_AUTO - 2000, '{OVERLAP_UP, OVERLAP_UP + OVERLAP_LAG}, '{8192, 9830});
          end
        end
        "partial_reach": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.field_period = 2;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{14746});
          stream.add_phase(2700, '{0, (epoch == 0) ? REACH_FAR : REACH_NEAR}, '{8192, 9830});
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
        "move_relock": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0200;
          // no field sync in the segments where the tracker locks again
          stream.first_field = 5;
          stream.field_period = 4;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(MR_ECHO, '{0, MR_LAG}, '{9011, 5734});
          stream.add_phase(MR_FADE, '{0}, '{9011});
          // The eight starts of the moved path after the fade miss for certain.
          for (int k = 0; k < 8; k++)
            stream.add_gap(stream.sync_position + MR_LAG + (MR_FADE_SEGMENT + k) * SEGMENT, 4, 0);
          stream.repair_windows.push_back(MR_RELOCK_SEGMENT);
        end
        "launch_phase": begin
          stream.add_phase(-100000, '{0, -12, 20}, '{15565, 1966, 2458});
        end
        "pre_echo_inverted", "reach_lanes": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0200;
          stream.field_period = 2;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{8192});
          if (name == "pre_echo_inverted") begin
            stream.add_phase(2700, '{0, INVERTED_LAG}, '{8192, -9830});
            add_save_gap(stream, INVERTED_REQUEST, START_DELAY, 0);
          end else begin
            stream.add_phase(2700, '{0, LANES_REACH_LAG}, '{8192, 9830});
          end
        end
        "clock_stop": begin
          stream.add_phase(-100000, '{0, -12, 20}, '{15565, 1966, 2458});
          add_signature_gaps(stream, 2, '{100, 250, 400, 550});
        end
        "refused_cut": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0200;
          stream.field_period = 9;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(3000, '{0, -LOSS_LAG}, '{9830, 5734});
          stream.add_gap(LOSS_WATCH_GAP[0], CUT_END + 1000 - LOSS_WATCH_GAP[0], 0);
        end
        "loss_watch", "loss_wait": begin
          int gap_start = (name == "loss_watch") ? LOSS_WATCH_GAP[0] : LOSS_WAIT_GAP[0];
          int gap_end = (name == "loss_watch") ? LOSS_WATCH_GAP[1] : LOSS_WAIT_GAP[1];
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0200;
          stream.field_period = 9;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(3000, '{0, -LOSS_LAG}, '{9830, 5734});
          stream.add_gap(gap_start, gap_end - gap_start, 0);
          if (name == "loss_watch") stream.add_phase(gap_end, '{0, -LOSS_LAG}, '{12288, 4915});
          else stream.add_phase(gap_end, '{0}, '{12288});
        end
        "save_after_loss": begin
          // The four syncs of the relock and the segment before them carry no field sync.
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0200;
          stream.field_period = 20;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(2700, '{0, AFTER_LOSS_ECHO}, '{11469, 4096});
          stream.add_gap(AFTER_LOSS_OFF, AFTER_LOSS_BACK - AFTER_LOSS_OFF, 0);
          stream.add_phase(AFTER_LOSS_BACK, '{0, AFTER_LOSS_LAG}, '{9011, 5734});
          stream.repair_windows.push_back((AFTER_LOSS_BACK - stream.sync_position) / SEGMENT + 1);
        end
        "profile_meet": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.field_period = 2;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{0}, '{14746});
          stream.add_phase(MEET_ECHO, '{0, MEET_LAG, MEET_POST}, '{5407, 9011, 4915});
          stream.add_phase(MEET_FIELD - 450, '{0, MEET_LAG, MEET_POST}, '{5407, 7373, 4915});
        end
        "move_field", "restore_flags": begin
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0280;
          stream.field_period = 2;
          stream.add_phase(-100000, '{0}, '{11469});
          if (name == "move_field") begin
            stream.add_phase(3000, '{0, FLAG_LAG}, '{9830, 5734});
          end else begin
            // The moved path is the stronger one, so that the tracker holds it through the watch.
            stream.add_phase(RESTORE_PHASE, '{0, RESTORE_LAG}, '{5734, 9830});
            stream.add_phase(RESTORE_BACK, '{0}, '{11469});
          end
        end
        "move_low": begin
          int path = 0;
          stream.sync_position = 150;
          stream.quiet_end = 100;
          stream.candidate_threshold = 16'h0300;
          stream.field_period = 2;
          stream.add_phase(-100000, '{0}, '{11469});
          for (int step = 0; step < 3; step++) begin
            int next = path + LOW_LAG[step];
            stream.add_phase(LOW_PHASE[step], '{path, next}, '{8192, 8192});
            path = next;
          end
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
        "in_clk_stops": begin
          // The first stop comes before any lock, the second with valid entries in the output FIFO.
          // A write while the datapath waits for in_clk, and a read and a write as it restarts.
          for (int epoch = 1; epoch < 3; epoch++) expect_lock(epoch, 80);
          add(0, STOP_TRAFFIC, ACT_STOP_IN_CLK);
          add(0, STOP_TRAFFIC, ACT_SOFT_RESET);
          add(0, STOP_TRAFFIC, ACT_SOFT_RELEASE);
          add(0, STOP_TRAFFIC, ACT_WRITE, 8'h09, 16'h0345);
          add(0, STOP_TRAFFIC, ACT_START_IN_CLK);
          add(1, -8, ACT_READ, 8'h0c);
          add(1, -8, ACT_WRITE, 8'h08, 16'h0003);
          add(1, STOP_END, ACT_STOP_IN_CLK);
          add(1, STOP_END, ACT_BIST);
          add(1, STOP_END, ACT_BIST_WAIT);
          add(1, STOP_END, ACT_EXPECT, 8'h14, 16'h00ff, 16'hffff, "BIST passed with in_clk stopped");
          add(1, STOP_END, ACT_START_IN_CLK);
          add(2, -8, ACT_READ, 8'h0c);
          add(2, -8, ACT_WRITE, 8'h08, 16'h0002);
          add(2, 3500, ACT_STATUS);
          end_position = STOP_END;
        end
        "pre_echo": begin
          // The fields at 3478 and 5142 flag a pre-echo at -150, beyond the feedback taps,
          // and request nothing. The field at 6806 flags -100 and moves at 9406; the watch
          // fails and restores at about 16160, which blocks -100. The field at 16790 flags
          // -100 again and requests nothing, and the field at 18454 flags -90 and moves.
          // The profiles of the fields at 8470 and 15026 overlap the move and the move back,
          // so they give no result and request nothing.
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
          expect_bits(0, 18436, 8'h0c, 16'h00f8, 16'h0048, "pre-echo at the restored lag, no request");
          expect_bits(0, 18436, 8'h0d, 16'h03ff, -100 & 16'h03ff, "peak lag");
          expect_bits(0, 18436, 8'h0b, 16'h07ff, START_DELAY, "read delay after the restore");
          expect_bits(0, ECHO_END - 200, 8'h0b, 16'h07ff, START_DELAY + 90, "read delay after the move to -90");
          end_position = ECHO_END;
        end
        "negative_echo": begin
          // The tracker locks on the main path alone, and T = 512 lets it keep the weaker main path
          // beside the pre-echo, which it cannot follow: at most one move, and none after the lock
          // that follows its loss. LMS is off, since the save of an automatic request is not timed.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h01, 16'h000c);
          add(0, 2700, ACT_WRITE, 8'h06, 16'h0200);
          for (int k = 0; k < 4; k++) add(0, 9000 + 3000 * k, ACT_READ, 8'h0b);
          expect_bits(0, NEGATIVE_END - 200, 8'h0c, 16'h0011, 16'h0001, "locked, and no relocation pending");
          add(0, NEGATIVE_END - 100, ACT_READ, 8'h0b);
          end_position = NEGATIVE_END;
        end
        "auto_overlap": begin
          // Epoch 1 first moves by +350 onto the later of two equal paths, with AUTO off.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h09, 16'hffff);
          add(0, 0, ACT_WRITE, 8'h01, 16'h000c);
          add(1, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(1, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(1, 0, ACT_WRITE, 8'h09, 16'hffff);
          add(1, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(1, OVERLAP_UP_REQUEST, ACT_WRITE, 8'h06, 16'h0190);
          add(1, OVERLAP_UP_REQUEST, ACT_WRITE, 8'h0a, OVERLAP_UP);
          expect_bits(1, OVERLAP_AUTO - 100, 8'h0b, 16'h07ff, START_DELAY - OVERLAP_UP, "read delay after the move by +350");
          add(1, OVERLAP_AUTO - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000c);
          for (int epoch = 0; epoch < 2; epoch++) begin
            int delay = (epoch == 0) ? START_DELAY : START_DELAY - OVERLAP_UP;
            expect_bits(epoch, OVERLAP_END[epoch] - 200, 8'h0c, 16'h00f1, 16'h0081, "one automatic move, done, none refused");
            expect_bits(epoch, OVERLAP_END[epoch] - 200, 8'h0b, 16'h07ff, delay - OVERLAP_LAG, "read delay after one move by -20");
          end
          add(0, OVERLAP_END[0], ACT_PART_END);
          add(0, OVERLAP_END[0], ACT_RESET);
          end_position = OVERLAP_END[1];
        end
        "partial_reach": begin
          // partial-load lanes from reset, AUTO on and LMS off
          for (int epoch = 0; epoch < 2; epoch++) begin
            add(epoch, 0, ACT_WRITE, 8'h06, 16'h0300);
            add(epoch, 0, ACT_WRITE, 8'h01, 16'h000c);
            add(epoch, 0, ACT_WRITE, 8'h07, 16'h0800);
            add(epoch, 0, ACT_WRITE, 8'h09, 16'hffff);
            add(epoch, 0, ACT_WRITE, 8'h03, 16'h000c);
            add(epoch, 0, ACT_WRITE, 8'h04, 16'h003f);
          end
          expect_bits(0, REACH_END[0] - 200, 8'h0c, 16'h00f9, 16'h0009, "pre-echo at -100 flagged, no request");
          expect_bits(0, REACH_END[0] - 200, 8'h0d, 16'h03ff, REACH_FAR & 16'h03ff, "peak lag");
          expect_bits(0, REACH_END[0] - 200, 8'h0b, 16'h07ff, START_DELAY, "read delay");
          // REFUSED is left out: a profile that the move overlaps may make a request that is refused.
          expect_bits(1, REACH_END[1] - 200, 8'h0c, 16'h00d1, 16'h0081, "move to the pre-echo at -60 done");
          expect_bits(1, REACH_END[1] - 200, 8'h0b, 16'h07ff, START_DELAY - REACH_NEAR, "read delay after the move");
          add(0, REACH_END[0], ACT_PART_END);
          add(0, REACH_END[0], ACT_RESET);
          end_position = REACH_END[1];
        end
        "pre_echo_kept", "pre_echo_kept_auto": begin
          // Every register at its reset value but the thresholds, with LMS and decisions on. The
          // lock comes on the single path, and the lower threshold after it lets the weaker main
          // path keep the lock and its field syncs. The move must be kept.
          bit automatic_request = name == "pre_echo_kept_auto";
          add(0, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 2700, ACT_WRITE, 8'h06, 16'h0190);
          add(0, 0, ACT_WRITE, 8'h01, automatic_request ? 16'h000e : 16'h0006);
          if (!automatic_request) begin
            expect_bits(0, KEPT_REQUEST - 400, 8'h0c, 16'h0008, 16'h0008, "pre-echo flagged");
            expect_bits(0, KEPT_REQUEST - 400, 8'h0d, 16'h03ff, KEPT_LAG & 16'h03ff, "peak lag");
            add(0, KEPT_REQUEST, ACT_WRITE, 8'h0a, KEPT_LAG & 16'h03ff);
            end_position = KEPT_END;
          end else begin
            expect_bits(0, 9000, 8'h0c, 16'h00f8, 16'h0000, "no pre-echo flagged at gain 0.25");
            add(0, KEPT_AUTO_ADAPT_OFF - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000c);
            add(0, KEPT_AUTO_ADAPT_ON - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000e);
            end_position = KEPT_AUTO_END;
          end
          add(0, end_position - 3000, ACT_STATUS);
          // The profile that the move overlaps gives no result, so no automatic request is refused.
          expect_bits(0, end_position - 2900, 8'h0c, 16'h00f0, 16'h0080, "relocation onto the pre-echo done, nothing refused");
          expect_bits(0, end_position - 2900, 8'h0b, 16'h07ff, START_DELAY - KEPT_LAG, "read delay on the pre-echo");
          expect_decisions(0, KEPT_LAG);
        end
        "margin_move": begin
          // Registers at reset but the thresholds, as in pre_echo_kept_auto. The SEGMENT_ERROR reads
          // follow the watch, and the end checks come after the write-back of a restore.
          int lag = margin_lag(seed);
          add(0, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 2700, ACT_WRITE, 8'h06, 16'h0190);
          add(0, MARGIN_ADAPT_OFF - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000c);
          add(0, MARGIN_ADAPT_ON - SPI_WRITE_ENTRIES, ACT_WRITE, 8'h01, 16'h000e);
          expect_bits(0, 9000, 8'h0c, 16'h00f8, 16'h0018, "pre-echo flagged at the reset margin, move requested");
          expect_bits(0, 9000, 8'h0d, 16'h03ff, lag & 16'h03ff, "peak lag");
          for (int k = 0; k < 7; k++) add(0, MARGIN_WATCH_READS + k * SEGMENT, ACT_READ, 8'h10);
          expect_bits(0, MARGIN_CHECKS, 8'h0c, 16'h00f0, 16'h0080, "automatic move done and not restored");
          expect_bits(0, MARGIN_CHECKS, 8'h0b, 16'h07ff, START_DELAY - lag, "read delay on the pre-echo");
          add(0, MARGIN_CHECKS, ACT_READ, 8'h10);
          end_position = MARGIN_END;
          expect_decisions(0, lag);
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
          add(0, 0, ACT_WRITE, 8'h09, 16'h0000);             // the automatic move starts from the profile and is restored all the same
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
        "loss_watch", "loss_wait": begin
          // The watch of loss_watch always ends in a restore, and the request of loss_wait is still
          // waiting for its field sync when the lock is lost.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(0, 0, ACT_WRITE, 8'h09, (name == "loss_watch") ? 16'h0000 : 16'hffff);
          add(0, (name == "loss_watch") ? LOSS_WATCH_REQUEST : LOSS_WAIT_REQUEST, ACT_WRITE, 8'h0a, -LOSS_LAG & 16'h3ff);
          add(0, 11000, ACT_WRITE, 8'h06, 16'h0300);     // after the loss
          end_position = (name == "loss_watch") ? LOSS_WATCH_END : LOSS_WAIT_END;
        end
        "pre_echo_inverted": begin
          // The profiles see a pre-echo of larger magnitude but inverted sign, which no relocation could
          // track, so they flag nothing. The request by its lag is kept, and the decisions of the last
          // segment must be the pre-echo's symbols.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          foreach (INVERTED_CHECKS[k]) begin
            expect_bits(0, INVERTED_CHECKS[k], 8'h0c, 16'h00f8, 16'h0000, "inverted pre-echo not flagged, no request");
            expect_bits(0, INVERTED_CHECKS[k], 8'h0d, 16'h03ff, INVERTED_LAG & 16'h03ff, "peak lag");
            expect_bits(0, INVERTED_CHECKS[k], 8'h0b, 16'h07ff, START_DELAY, "read delay");
          end
          add(0, INVERTED_REQUEST, ACT_WRITE, 8'h0a, INVERTED_LAG & 16'h03ff);
          expect_bits(0, INVERTED_END - 200, 8'h0b, 16'h07ff, START_DELAY - INVERTED_LAG, "read delay on the pre-echo");
          end_position = INVERTED_END;
          expect_decisions(0, INVERTED_LAG);
        end
        "reach_lanes": begin
          // DFE lanes 0 to 5 reach lag -66, so the flagged pre-echo at -100 requests nothing.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h04, 16'h003f);
          expect_bits(0, LANES_REACH_END - 200, 8'h0c, 16'h00f8, 16'h0008, "pre-echo beyond the enabled feedback taps, no request");
          expect_bits(0, LANES_REACH_END - 200, 8'h0d, 16'h03ff, LANES_REACH_LAG & 16'h03ff, "peak lag");
          expect_bits(0, LANES_REACH_END - 200, 8'h0b, 16'h07ff, START_DELAY, "read delay");
          end_position = LANES_REACH_END;
        end
        "clock_stop": begin
          // Each restart is followed at once by a register write and a read of the datapath's state.
          expect_lock(1, 80);
          expect_lock(2, 80);
          add(0, STOP_SOFT_RESET, ACT_STOPPED_SOFT_RESET);
          add(1, -8, ACT_WRITE, 8'h09, 16'h0345);
          add(1, -8, ACT_STATUS);
          add(1, STOP_BIST, ACT_STOPPED_BIST);
          add(2, -8, ACT_WRITE, 8'h09, 16'h0123);
          add(2, -8, ACT_STATUS);
          add(2, 3500, ACT_STATUS);
          end_position = 4100;
        end
        "refused_cut": begin
          // The request by -100 moves, the watch cannot converge, a second request during it is
          // refused, and a loss of lock then ends the relocation, after which no outcome bit is set.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(0, 0, ACT_WRITE, 8'h09, 16'h0000);
          add(0, LOSS_WATCH_REQUEST, ACT_WRITE, 8'h0a, -LOSS_LAG & 16'h3ff);
          expect_bits(0, CUT_REFUSED_REQUEST - 200, 8'h0c, 16'h00f0, 16'h0010, "relocation by -100 in progress");
          add(0, CUT_REFUSED_REQUEST, ACT_WRITE, 8'h0a, -LOSS_LAG & 16'h3ff);
          expect_bits(0, CUT_REFUSED_REQUEST + 200, 8'h0c, 16'h00f0, 16'h0030, "second request refused, the relocation goes on");
          expect_bits(0, CUT_END - 300, 8'h0c, 16'h00f1, 16'h0020, "no lock, no outcome of the ended relocation, and the refusal of the last request kept");
          expect_bits(0, CUT_END - 300, 8'h0b, 16'h07ff, START_DELAY + LOSS_LAG, "the move stays");
          end_position = CUT_END;
        end
        "move_field", "restore_flags": begin
          // move_field keeps its move, so SEGMENT_ERROR then holds the first watch segment's
          // energy, and restore_flags always restores.
          add(0, 0, ACT_WRITE, 8'h06, 16'h0280);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0800);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(0, 0, ACT_WRITE, 8'h09, (name == "move_field") ? 16'hffff : 16'h0000);
          add(0, FLAG_REQUEST, ACT_WRITE, 8'h0a, ((name == "move_field") ? FLAG_LAG : RESTORE_LAG) & 16'h3ff);
          if (name == "move_field") begin
            add(0, 5800, ACT_STATUS);
            end_position = FLAG_END;
          end else begin
            add(0, 12000, ACT_STATUS);
            end_position = RESTORE_END;
          end
        end
        "move_low": begin
          // down to D = 232 as in the latency run, then a move by -96 below D = 600
          add(0, 0, ACT_WRITE, 8'h06, 16'h0300);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(0, 0, ACT_WRITE, 8'h07, 16'h09c4);
          add(0, 0, ACT_WRITE, 8'h09, 16'hffff);
          for (int step = 0; step < 3; step++)
            add(0, LOW_REQUEST[step], ACT_WRITE, 8'h0a, LOW_LAG[step] & 16'h3ff);
          expect_bits(0, LOW_REQUEST[2] - 150, 8'h0b, 16'h07ff, 232, "read delay before the move by -96");
          add(0, LOW_END - 700, ACT_STATUS);
          end_position = LOW_END;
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
        "move_relock": begin
          // The move is kept, and the loss comes about eight segments after the fade.
          in_clk_cycles = 11;
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0500);
          add(0, 0, ACT_WRITE, 8'h09, 16'hffff);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0004);
          add(0, MR_REQUEST, ACT_WRITE, 8'h0a, MR_LAG);
          add(0, MR_FADE, ACT_WRITE, 8'h06, 16'h0300);      // fewer data passes in the search before the relock
          expect_bits(0, MR_FADE, 8'h0c, 16'h00f0, 16'h0080, "move by +130 done");
          expect_bits(0, MR_FADE, 8'h0b, 16'h07ff, START_DELAY - MR_LAG, "read delay after the move");
          add(0, MR_END - 400, ACT_STATUS);
          end_position = MR_END;
        end
        "save_after_loss": begin
          // ADAPT goes off while the centre entries are invalid, and CONV_THRESHOLD = 0 restores the move.
          in_clk_cycles = 11;
          add(0, 0, ACT_WRITE, 8'h06, 16'h0200);
          add(0, 0, ACT_WRITE, 8'h07, 16'h0500);
          add(0, 0, ACT_WRITE, 8'h09, 16'h0000);
          add(0, 0, ACT_WRITE, 8'h01, 16'h0006);
          add(0, 12000, ACT_WRITE, 8'h01, 16'h0004);
          add(0, AFTER_LOSS_REQUEST, ACT_TIMED_REQUEST, 8'h0a, AFTER_LOSS_LAG);
          expect_bits(0, AFTER_LOSS_LOST + 200, 8'h0c, 16'h00f1, 16'h0010, "request taken after the loss, waiting for the lock");
          add(0, AFTER_LOSS_END - 1500, ACT_STATUS);
          expect_bits(0, AFTER_LOSS_END - 1000, 8'h0c, 16'h00f1, 16'h0041, "move restored, locked");
          end_position = AFTER_LOSS_END;
        end
        "profile_meet": begin
          // The lock comes on the single path, and SYNC_THRESHOLD = 0x00C0 then keeps the weaker main
          // path beside the pre-echo. With LMS off the outputs after the move show its setting, and
          // CONV_THRESHOLD = 0xFFFF keeps the move.
          in_clk_cycles = 12;
          for (int epoch = 0; epoch < 2; epoch++) begin
            add(epoch, 0, ACT_WRITE, 8'h06, 16'h0300);
            add(epoch, 0, ACT_WRITE, 8'h07, 16'h0800);
            add(epoch, 0, ACT_WRITE, 8'h09, 16'hffff);
            add(epoch, 0, ACT_WRITE, 8'h01, 16'h0000);
            add(epoch, MEET_ECHO, ACT_WRITE, 8'h06, 16'h00c0);
            add(epoch, MEET_FIELD + 100, ACT_STATUS);
            add(epoch, MEET_FIELD + 642, ACT_COUNTED_REQUEST, 8'h0a, MEET_LAG & 16'h3ff, 16'hffff, "",
                MEET_BOUNDARY - MEET_BEFORE[epoch]);
            expect_bits(epoch, MEET_END - 300, 8'h0c, 16'h00f0, 16'h0080, "move by -9 done");
            expect_bits(epoch, MEET_END - 300, 8'h0b, 16'h07ff, START_DELAY - MEET_LAG, "read delay after the move");
          end
          add(0, MEET_END, ACT_PART_END);
          add(0, MEET_END, ACT_RESET);
          end_position = MEET_END;
        end
        "launch_phase": begin
          add(0, LAUNCH_STOP, ACT_PHASED_SOFT_RESET, 0, LAUNCH_PHASE_NS);
          add(0, LAUNCH_STOP, ACT_SOFT_RELEASE);
          add(1, LAUNCH_STOP, ACT_PHASED_BIST, 0, LAUNCH_PHASE_NS);
          add(1, LAUNCH_STOP, ACT_BIST_WAIT);
          add(2, 2000, ACT_STATUS);
          end_position = 2400;
        end
        default: begin
          end_position = 1000;
          unknown = 1;
        end
      endcase
    endfunction

  endclass

endpackage
