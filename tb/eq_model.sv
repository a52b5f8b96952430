// Bit-exact reference model of the equalizer as seen at the pads.
`timescale 1ns/1ps
package eq_model_pkg;

  localparam int FFE_TAPS      = 64;
  localparam int FFE_LANE_MAX  = 6;
  localparam int DFE_LANE_MAX  = 22;
  localparam int DFE_TAP_MAX   = 11 * DFE_LANE_MAX;
  localparam int CENTRE_TAP    = 32;
  localparam int LATENCY       = 2000;
  localparam int POP_START     = 8;      // K
  localparam int RING          = 65536;
  localparam int SEGMENT_LENGTH = 832;
  localparam int RING_MASK     = RING - 1;
  localparam int D_RESET       = 1000;
  localparam int D_MIN         = 100;
  localparam int D_MAX         = 1850;
  localparam int LAG_MAX       = 384;
  localparam int D_FIELD_MOVE  = 600;    // from this D on, a move comes before the field sync itself
  localparam int FEEDBACK_REACH = 11;    // feedback taps per lane
  localparam int PATH_UNIT     = 40880;  // P of a path of gain 1.0 (511 field-sync symbols at 320, >>> 2)
  localparam int COEF_MAX      = 32767;
  localparam int SLOTS         = 8;
  localparam int LOCK_HITS     = 4;
  localparam int LOSS_MISSES   = 8;

  // index windows in which an event the pads cannot time exactly may fall
  localparam int REG_SLACK     = 8;      // SPI write to the entry it first acts on
  localparam int SAVE_SPAN     = 90;     // request to end of the coefficient save
  localparam int PROFILE_FIRST = 642;    // after W, first entry with every sample in place
  localparam int PROFILE_LAST  = 1650;   // after W, latest end of the profile
  localparam int PROFILE_CYCLES = 8900;  // clk cycles from entry W + 642 to the earliest end, less a symbol
  localparam int RESTORE_SPAN  = 90;     // restore to end of the coefficient write-back
  localparam int RESTORE_SYMBOLS = 32;   // symbols whose products may see a partly restored set
  localparam int STATUS_SLACK  = 4;      // entry to a status bit or the lock pin

  // soft start
  localparam int JOIN_SPACING  = 4;      // S, symbols from one join slot to the next
  localparam int JOIN_GROUP    = 3;      // lanes that may join at one slot
  localparam int SEGMENT_SPAN  = 13;     // history positions a lane holds
  localparam int FFE_JOIN_ORDER[FFE_LANE_MAX] = '{2, 3, 1, 4, 0, 5};

  // STATUS bits
  localparam int ST_SEG_LOCK     = 0;
  localparam int ST_FIELD_SEEN   = 1;
  localparam int ST_ALIGNED      = 2;
  localparam int ST_PRE_ECHO     = 3;
  localparam int ST_RELOC_BUSY   = 4;
  localparam int ST_REFUSED      = 5;
  localparam int ST_RESTORED     = 6;
  localparam int ST_DONE         = 7;
  localparam int ST_PROFILE_BUSY = 8;

  typedef enum int {RELOC_IDLE, RELOC_WAIT, RELOC_ARMED, RELOC_WATCH_WAIT, RELOC_WATCH} reloc_state_t;

  function automatic int sat(int value, int bits);
    int hi = (1 << (bits - 1)) - 1;
    int lo = -(1 << (bits - 1));
    if (value > hi) return hi;
    if (value < lo) return lo;
    return value;
  endfunction

  // A register value as a list of changes, each known to fall somewhere in [lo, hi].
  class value_log;
    int lo[$];
    int hi[$];
    int val[$];

    function new(int value);
      lo.push_back(-(1 << 30));
      hi.push_back(-(1 << 30));
      val.push_back(value);
    endfunction

    function void set(int value, int from_index, int to_index);
      if (value == val[$]) return;
      lo.push_back(from_index);
      hi.push_back(to_index);
      val.push_back(value);
    endfunction

    function int current();
      return val[$];
    endfunction

    // true if the value may be seen at some index in [a, b]
    function bit possible(int value, int a, int b);
      for (int k = 0; k < val.size(); k++) begin
        int last_index = (k + 1 < val.size()) ? hi[k + 1] : (1 << 30);
        if (val[k] == value && lo[k] <= b && last_index >= a) return 1;
      end
      return 0;
    endfunction

    function value_log copy();
      value_log twin = new this;
      return twin;
    endfunction

    function string choices(int a, int b);
      string text = "";
      for (int k = 0; k < val.size(); k++) begin
        int last_index = (k + 1 < val.size()) ? hi[k + 1] : (1 << 30);
        if (lo[k] <= b && last_index >= a) text = {text, $sformatf(" 0x%04h", val[k] & 16'hffff)};
      end
      return text;
    endfunction
  endclass

  class eq_model;

    // SIZES AND REGISTERS
    int dfe_lanes;
    int dfe_taps;
    bit adapt;
    bit decision_directed;
    bit auto_reloc;
    int mu_ffe;
    int mu_dfe;
    int ffe_enable;
    int dfe_enable;
    bit soft_start;         // release 1.2 join sequencer; 0 gives the release 1.1 equalizer
    int sync_threshold;
    int field_threshold;
    int reloc_margin;
    int conv_threshold;

    // latest register change, for the ambiguity checks
    int control_change;
    int auto_change;
    int margin_change;
    int lanes_change;
    int conv_change;
    int datapath_reg_change;
    int sync_change;
    int sync_threshold_before;

    // PN511
    bit pn[511];

    // INPUT BUFFER (by index, modulo the index range)
    int  sample[RING];      // processed sample (0 when invalid)
    bit  valid[RING];
    bit  seg_flag[RING];
    int  written;           // entries written since reset; next index

    // TRACKER
    bit  locked;
    bit  pass_map[SEGMENT_LENGTH];     // pass while searching, by searched index modulo 832
    int  searched;
    bit  slot_used[SLOTS];
    int  slot_expect[SLOTS];
    int  slot_hits[SLOTS];
    int  slots_missed;                 // second passes that found no free slot
    int  expected;
    int  misses;
    int  field_start_pending;
    int  lock_candidate;
    bit  moved_during_field;
    int  moved_lag;
    int  field_index;
    bit  field_seen;
    bit  field_pending;     // field_index not yet used up by the position counter

    // EQUALIZER
    int  read_delay;
    bit  running;
    int  run_epoch;
    int  coef_ffe[FFE_TAPS];
    int  coef_dfe[DFE_TAP_MAX + 1];
    int  ffe_segment[FFE_LANE_MAX][SEGMENT_SPAN];   // FFE history positions 11 l to 11 l + 12
    bit  history_valid[FFE_TAPS + 2];
    int  dfe_segment[DFE_LANE_MAX][SEGMENT_SPAN];   // DFE history, one symbol behind its slot 8 shift
    int  last_reference;                            // enters the DFE history with the next symbol
    int  error_1, error_2;
    bit  error_ok_1, error_ok_2;
    int  symbol_count;
    int  segment_count;
    bit  aligned;
    longint symbols;

    // JOIN SEQUENCER
    int  core_ffe_enable;          // lane enables as the core sees them
    int  core_dfe_enable;
    int  pending_value[$];         // enable writes not yet past their window, {DFE, FFE}
    int  pending_lo[$];
    int  pending_hi[$];
    int  recent_lo[$];             // windows of enable writes that already act on the core
    int  recent_hi[$];
    int  window_lo, window_hi;     // entries that may start the first symbol after the next enable write
    bit  window_given;
    int  run_symbol;               // n, symbols served in this run
    int  requested_ffe, requested_dfe;
    int  active_ffe, active_dfe;
    int  join_log[$];              // {n, lane} of every join; FFE lanes 0 to 5, DFE lanes from 6
    bit  join_done;                // every requested lane of this run is active
    int  join_done_entry;
    int  join_done_symbol;

    // last symbol, for the model-only runs
    int  last_centre;
    int  last_y;
    int  last_decision;
    int  last_ref;
    int  last_error;
    bit  last_known;
    bit  last_centre_valid;
    bit  symbol_done;

    // OUTPUT BUFFER
    int  out_entry[RING];          // {valid, field, seg, symbol[7:0]}
    int  out_epoch[RING];
    int  out_delay[RING];          // D that decided the entry
    bit  out_unsure[RING];
    int  pushed_entry[RING];
    bit  pushed_unsure[RING];
    int  pushed_index_valid_from;

    // RELOCATION
    reloc_state_t reloc_state;
    int  reloc_lag;
    int  setting_centre;                // move setting: centre tap, and the feedback tap at -L
    int  setting_feedback;
    int  setting_tap;                   // 0 for none
    int  other_centre;                  // the setting from the other profile a request may find
    int  other_feedback;
    int  other_tap;
    bit  setting_open;                  // the request may take either setting
    bit  setting_earlier;               // the setting comes from the profile before the last one
    int  setting_peak, setting_main;    // P(peak) and P(0) that gave it
    int  move_point;
    bit  lag_blocked;
    int  blocked_lag;
    int  saved_ffe[FFE_TAPS];
    int  saved_dfe[DFE_TAP_MAX + 1];
    longint watch_sum;
    int  watch_segments;
    int  watch_judge_countdown;    // symbols until a segment end of the watch is judged
    int  watch_energy;
    int  watch_end_entry;
    int  restore_countdown;
    int  request_lo, request_hi;
    int  request_window_lo, request_window_hi;
    int  last_reloc_end;
    int  restore_lo, restore_hi;
    bit  refused_during_run;
    int  relocations_done;
    int  relocations_restored;
    int  relocations_cut;
    int  requests_refused;
    int  auto_relocations;
    int  moves;
    int  restores_differing;
    int  restore_unsure;

    // PROFILE
    bit  profile_running;
    int  profile_field;
    int  profile_prev[512];
    int  profile_cur[512];
    bit  profile_known;
    int  profile_lo, profile_hi;                   // entries where the macro may take the last profile
    int  profile_end_first;                        // after W, earliest end of a profile at the run's in_clk
    int  end_lo, end_hi;                           // entries where the last profile may end
    bit  profile_dropped;
    bit  end_took_results;                         // the last profile ended whole and set its results
    bit  end_flagged;                              // the last profile flagged a pre-echo
    int  result_lag, result_peak, result_main;     // the running profile's results
    bit  result_negative, result_main_negative;
    int  shown_lag, shown_peak, shown_main;        // profile results as the registers hold them
    bit  shown_negative;
    int  earlier_lag, earlier_peak, earlier_main;  // the results before the last profile
    bit  earlier_negative;
    int  profiles_done;
    int  profiles_dropped;
    bit  pending_auto;
    int  pending_auto_lag;

    // READABLE STATE
    value_log status_bit[12];
    value_log read_delay_log;
    value_log peak_lag_log;
    value_log peak_mag_log;
    value_log main_mag_log;
    value_log segment_error_log;
    value_log lock_log;

    string ambiguity[$];

    function new(int lanes, bit with_soft_start = 1);
      dfe_lanes = lanes;
      soft_start = with_soft_start;
      dfe_taps = 11 * lanes;
      make_pn();
      relocations_done = 0;
      relocations_restored = 0;
      relocations_cut = 0;
      requests_refused = 0;
      auto_relocations = 0;
      moves = 0;
      restores_differing = 0;
      profiles_done = 0;
      profiles_dropped = 0;
      profile_end_first = PROFILE_FIRST;
      profile_known = 0;
      foreach (profile_cur[a]) begin
        profile_cur[a] = 0;
        profile_prev[a] = 0;
      end
      reset_registers();
      reset_datapath();
    endfunction

    function void make_pn();
      bit b[520];
      b[0] = 0; b[1] = 0; b[2] = 0; b[3] = 0; b[4] = 0; b[5] = 0; b[6] = 0; b[7] = 1; b[8] = 0;
      for (int n = 0; n + 9 < 511; n++)
        b[n + 9] = b[n + 7] ^ b[n + 6] ^ b[n + 4] ^ b[n + 3] ^ b[n + 1] ^ b[n];
      for (int n = 0; n < 511; n++) pn[n] = b[n];
    endfunction

    function void reset_registers();
      adapt = 1;
      decision_directed = 1;
      auto_reloc = 1;
      mu_ffe = 13;
      mu_dfe = 13;
      ffe_enable = 6'h3f;
      dfe_enable = 22'h3fffff;
      core_ffe_enable = ffe_enable;
      core_dfe_enable = dfe_enable;
      pending_value.delete();
      pending_lo.delete();
      pending_hi.delete();
      recent_lo.delete();
      recent_hi.delete();
      window_given = 0;
      sync_threshold = 16'h0480;
      sync_threshold_before = 16'h0480;
      field_threshold = 16'h0fa0;
      reloc_margin = 2;
      conv_threshold = 16'h0100;
      control_change = -(1 << 30);
      auto_change = -(1 << 30);
      margin_change = -(1 << 30);
      lanes_change = -(1 << 30);
      conv_change = -(1 << 30);
      datapath_reg_change = -(1 << 30);
      sync_change = -(1 << 30);
    endfunction

    function void centre_tap();
      foreach (coef_ffe[k]) coef_ffe[k] = 0;
      foreach (coef_dfe[k]) coef_dfe[k] = 0;
      coef_ffe[CENTRE_TAP] = 16384;
    endfunction

    function int now();
      return written - 1;
    endfunction

    function void amb(string text);
      ambiguity.push_back($sformatf("index %0d: %s", now(), text));
    endfunction

    // DATAPATH RESET (rst_n, soft_value reset, BIST)
    function void reset_datapath();
      written = 0;
      foreach (valid[i]) begin
        valid[i] = 0;
        sample[i] = 0;
        seg_flag[i] = 0;
        out_entry[i] = 0;
        out_epoch[i] = 0;
        out_unsure[i] = 0;
        pushed_entry[i] = 0;
        pushed_unsure[i] = 0;
      end
      locked = 0;
      free_slots();
      foreach (pass_map[p]) pass_map[p] = 0;
      searched = 0;
      slots_missed = 0;
      expected = 0;
      sync_change = -(1 << 30);
      misses = 0;
      field_start_pending = -1;
      lock_candidate = -1;
      moved_during_field = 0;
      moved_lag = 0;
      field_index = 0;
      field_seen = 0;
      field_pending = 0;
      read_delay = D_RESET;
      running = 0;
      run_epoch = 0;
      centre_tap();
      foreach (history_valid[p]) history_valid[p] = 0;
      foreach (ffe_segment[l, p]) ffe_segment[l][p] = 0;
      foreach (dfe_segment[l, p]) dfe_segment[l][p] = 0;
      last_reference = 0;
      commit_enables(1 << 30);
      recent_lo.delete();
      recent_hi.delete();
      end_run();
      join_log.delete();
      error_1 = 0;
      error_2 = 0;
      error_ok_1 = 0;
      error_ok_2 = 0;
      symbol_count = 0;
      segment_count = 0;
      aligned = 0;
      symbols = 0;
      symbol_done = 0;
      reloc_state = RELOC_IDLE;
      reloc_lag = 0;
      move_point = -1;
      lag_blocked = 0;
      blocked_lag = 0;
      watch_sum = 0;
      watch_segments = 0;
      watch_judge_countdown = 0;
      watch_energy = 0;
      watch_end_entry = 0;
      restore_countdown = 0;
      restore_unsure = 0;
      request_lo = -(1 << 30);
      request_hi = -(1 << 30);
      request_window_lo = -(1 << 30);
      request_window_hi = -(1 << 30);
      last_reloc_end = -(1 << 30);
      restore_lo = -(1 << 30);
      restore_hi = -(1 << 30);
      refused_during_run = 0;
      profile_running = 0;
      profile_lo = -(1 << 30);
      profile_hi = -(1 << 30);
      end_lo = -(1 << 30);
      end_hi = -(1 << 30);
      profile_dropped = 0;
      end_took_results = 0;
      end_flagged = 0;
      shown_lag = 0;
      shown_peak = 0;
      shown_main = 0;
      shown_negative = 0;
      earlier_lag = 0;
      earlier_peak = 0;
      earlier_main = 0;
      earlier_negative = 0;
      setting_centre = 16384;
      setting_feedback = 0;
      setting_tap = 0;
      setting_open = 0;
      setting_earlier = 0;
      pending_auto = 0;
      pushed_index_valid_from = 0;
      // readable state restarts with the datapath
      for (int b = 0; b < 12; b++) status_bit[b] = new(0);
      read_delay_log = new(D_RESET);
      peak_lag_log = new(0);
      peak_mag_log = new(0);
      main_mag_log = new(0);
      segment_error_log = new(0);
      lock_log = new(0);
    endfunction

    // rst_n also clears the registers and the profile macro contents are unknown
    function void reset_all();
      reset_registers();
      reset_datapath();
      profile_known = 0;
    endfunction

    function void set_status(int bit_number, bit value, int from_index, int to_index);
      status_bit[bit_number].set(value, from_index, to_index);
    endfunction

    function void update_lock_pin(int from_index, int to_index);
      set_status(ST_SEG_LOCK, locked, from_index, to_index);
      set_status(ST_FIELD_SEEN, field_seen, from_index, to_index);
      set_status(ST_ALIGNED, aligned, from_index, to_index);
      lock_log.set(locked && aligned, from_index, to_index);
    endfunction

    // The model takes a profile's results at its earliest end, so a write that reaches the
    // core before its latest end may act on the RTL's results or miss them.
    function bit profile_may_end(int index);
      return index >= end_lo - REG_SLACK && index <= end_hi + REG_SLACK;
    endfunction

    // REGISTER WRITES (as the datapath sees them, at the current index)
    function void write_register(int address, int data);
      int index = now();
      case (address)
        8'h01: begin
          if ((data[1] != adapt || data[2] != decision_directed) && running && centre_valid_near(index))
            datapath_reg_change = index;
          if (data[3] != auto_reloc) auto_change = index;
          if (data[3] != auto_reloc && end_flagged && profile_may_end(index))
            amb("CONTROL.AUTO written while a flagged profile may finish");
          adapt = data[1];
          decision_directed = data[2];
          auto_reloc = data[3];
        end
        8'h02: begin
          if (running && adapt && data[7:0] != {mu_dfe[3:0], mu_ffe[3:0]}) datapath_reg_change = index;
          mu_ffe = data[3:0];
          mu_dfe = data[7:4];
        end
        8'h03: begin
          if (running && !soft_start && data[5:0] != ffe_enable) datapath_reg_change = index;
          ffe_enable = data[5:0];
        end
        8'h04: begin
          if (running && !soft_start && data[15:0] != dfe_enable[15:0]) datapath_reg_change = index;
          if (data[15:0] != dfe_enable[15:0]) lanes_change = index;
          if (data[15:0] != dfe_enable[15:0] && auto_reloc && end_flagged && profile_may_end(index))
            amb("DFE lane enables written while a flagged profile may finish");
          dfe_enable = (dfe_enable & 32'h3f0000) | data[15:0];
        end
        8'h05: begin
          if (running && !soft_start && data[5:0] != dfe_enable[21:16]) datapath_reg_change = index;
          if (data[5:0] != dfe_enable[21:16]) lanes_change = index;
          if (data[5:0] != dfe_enable[21:16] && auto_reloc && end_flagged && profile_may_end(index))
            amb("DFE lane enables written while a flagged profile may finish");
          dfe_enable = (dfe_enable & 32'hffff) | (data[5:0] << 16);
        end
        8'h06: begin
          if (data[15:0] != sync_threshold) begin
            sync_change = index;
            sync_threshold_before = sync_threshold;
          end
          sync_threshold = data[15:0];
        end
        8'h07: begin
          if (data[15:0] != field_threshold) datapath_reg_change = index;
          field_threshold = data[15:0];
        end
        8'h08: begin
          if (data[3:0] != reloc_margin) margin_change = index;
          if (data[3:0] != reloc_margin && profile_may_end(index))
            amb("RELOC_MARGIN written while a profile may finish");
          reloc_margin = data[3:0];
        end
        8'h09: begin
          if (data[15:0] != conv_threshold) conv_change = index;
          conv_threshold = data[15:0];
        end
        default: ;
      endcase
      if (address >= 8'h03 && address <= 8'h05) enable_written(index);
      if (datapath_reg_change == index && running)
        amb($sformatf("register 0x%02h changed while the equalizer runs", address));
    endfunction

    // ADAPT and DD act through e_ok alone, so a change is exact while every
    // centre entry it may meet is invalid.
    function bit centre_valid_near(int index);
      for (int w = index - REG_SLACK; w <= index + REG_SLACK; w++)
        if (valid[(w - read_delay - CENTRE_TAP) & RING_MASK]) return 1;
      return 0;
    endfunction

    function bit near(int index, int change);
      return index - change <= REG_SLACK && change - index <= REG_SLACK;
    endfunction

    // RELOCATION REQUEST (SPI or profile), known to fall within [lo, hi]
    function void request_relocation(int lag, int lo, int hi, bit from_profile = 0);
      bit refuse;
      if (last_reloc_end >= lo - REG_SLACK)
        amb("relocation request next to the end of a relocation");
      request_window_lo = lo;
      request_window_hi = hi;
      refuse = (reloc_state != RELOC_IDLE) || lag == 0 || lag < -LAG_MAX || lag > LAG_MAX ||
               read_delay - lag < D_MIN || read_delay - lag > D_MAX;
      for (int b = ST_REFUSED; b <= ST_DONE; b++) set_status(b, 0, lo, hi + STATUS_SLACK);
      if (refuse) begin
        requests_refused++;
        set_status(ST_REFUSED, 1, lo, hi + STATUS_SLACK);
        if (reloc_state != RELOC_IDLE) refused_during_run = 1;
        return;
      end
      reloc_state = RELOC_WAIT;
      reloc_lag = lag;
      take_setting(lag, lo, hi, from_profile);
      move_point = -1;
      request_lo = lo;
      request_hi = hi + SAVE_SPAN;
      refused_during_run = 0;
      foreach (coef_ffe[k]) saved_ffe[k] = coef_ffe[k];
      foreach (coef_dfe[k]) saved_dfe[k] = coef_dfe[k];
      set_status(ST_RELOC_BUSY, 1, lo, hi + STATUS_SLACK);
    endfunction

    // The setting of a move comes from the profile results that the request finds. An SPI request
    // next to the end of a profile may find the results of that profile or of the one before, and
    // takes all three values from one of them. Where the two settings differ, setting_open asks
    // the bench to follow a copy of the model with the other one.
    function void take_setting(int lag, int lo, int hi, bit from_profile);
      if (lag == shown_lag && lanes_change >= lo - REG_SLACK && lanes_change <= hi + REG_SLACK)
        amb("DFE lane enables written next to a relocation request");
      move_setting(lag, shown_lag, shown_peak, shown_main, shown_negative, setting_centre, setting_feedback, setting_tap);
      setting_open = 0;
      setting_earlier = 0;
      setting_peak = shown_peak;
      setting_main = shown_main;
      if (from_profile || !end_took_results || hi + REG_SLACK < end_lo || lo > end_hi) return;
      move_setting(lag, earlier_lag, earlier_peak, earlier_main, earlier_negative, other_centre, other_feedback, other_tap);
      setting_open = other_centre != setting_centre || other_feedback != setting_feedback || other_tap != setting_tap;
    endfunction

    // The copy that takes the setting of the profile before
    function void take_earlier_setting();
      setting_centre = other_centre;
      setting_feedback = other_feedback;
      setting_tap = other_tap;
      setting_open = 0;
      setting_earlier = 1;
      setting_peak = earlier_peak;
      setting_main = earlier_main;
    endfunction

    // The readable state is held in value logs, which a shallow copy would share.
    function eq_model copy();
      eq_model twin = new this;
      foreach (status_bit[b]) twin.status_bit[b] = status_bit[b].copy();
      twin.read_delay_log = read_delay_log.copy();
      twin.peak_lag_log = peak_lag_log.copy();
      twin.peak_mag_log = peak_mag_log.copy();
      twin.main_mag_log = main_mag_log.copy();
      twin.segment_error_log = segment_error_log.copy();
      twin.lock_log = lock_log.copy();
      return twin;
    endfunction

    // The feedback tap at -lag belongs to an enabled lane.
    function bit feedback_enabled(int lag);
      if (lag >= 0 || lag < -FEEDBACK_REACH * dfe_lanes) return 0;
      return (dfe_enable >> ((-lag - 1) / FEEDBACK_REACH)) & 1;
    endfunction

    // A move onto the peak lag within the enabled feedback taps starts with the centre tap at the
    // peak path's inverse gain and the feedback tap at -L cancelling the old main path, both with
    // the sign of the peak's sum.
    function void move_setting(int lag, int peak_lag, int peak, int main_value, bit negative,
                               output int centre, output int feedback, output int tap);
      centre = 16384;
      feedback = 0;
      tap = 0;
      if (lag != peak_lag || !feedback_enabled(lag)) return;
      centre = quotient(longint'(PATH_UNIT) * 16384, peak);
      feedback = -quotient(longint'(main_value) * 16384, peak);
      if (negative) begin
        centre = -centre;
        feedback = -feedback;
      end
      tap = -lag;
    endfunction

    function int quotient(longint dividend, int divisor);
      if (divisor == 0 || dividend / divisor > COEF_MAX) return COEF_MAX;
      return int'(dividend / divisor);
    endfunction

    function void end_relocation(bit done);
      int index = now();
      reloc_state = RELOC_IDLE;
      last_reloc_end = index;
      if (done) begin
        relocations_done++;
        set_status(ST_DONE, 1, index, index + STATUS_SLACK);
        set_status(ST_RELOC_BUSY, 0, index, index + STATUS_SLACK);
      end else begin
        relocations_restored++;
        lag_blocked = 1;
        blocked_lag = reloc_lag;
        set_status(ST_RESTORED, 1, index, index + RESTORE_SPAN);
        set_status(ST_RELOC_BUSY, 0, index, index + RESTORE_SPAN);
      end
      if (auto_reloc && pending_auto) amb("profile result during the end of a relocation");
    endfunction

    // A loss of lock ends the relocation at the step it has reached, with no outcome bit set.
    function void cut_relocation();
      int index = now();
      reloc_state = RELOC_IDLE;
      watch_judge_countdown = 0;
      restore_countdown = 0;
      restore_unsure = 0;
      last_reloc_end = index;
      relocations_cut++;
      set_status(ST_RELOC_BUSY, 0, index, index + STATUS_SLACK);
    endfunction

    // move the read index, the tracker and the field-sync index by lag
    function void apply_move(int lag, bit fresh_coefficients);
      int index = now();
      read_delay = read_delay - lag;
      read_delay_log.set(read_delay, index, index + STATUS_SLACK);
      // The tracker keeps the expected start as a position within the segment, so it
      // becomes the first start of the new path after the last scored index.
      expected = expected + lag;
      while (expected <= index - 3) expected += SEGMENT_LENGTH;
      while (expected > index - 3 + SEGMENT_LENGTH) expected -= SEGMENT_LENGTH;
      if (expected <= index)
        amb("move puts the tracker's expected segment start on an entry already written");
      if (field_start_pending >= 0) begin
        moved_during_field = 1;
        moved_lag = lag;
      end
      field_index = field_index + lag;
      // A move drops a profile that is running, and the RTL profile ends somewhere in [end_lo, end_hi].
      if (profile_running) begin
        if (index == profile_field + 514) amb("move on the entry that finds the field sync of a profile");
        profile_dropped = 1;
      end else if (index >= end_lo && index <= end_hi) begin
        amb("move while a profile may end");
      end
      if (fresh_coefficients) begin
        centre_tap();
        coef_ffe[CENTRE_TAP] = setting_centre;
        if (setting_tap > 0) coef_dfe[setting_tap] = setting_feedback;
      end
      moves++;
    endfunction

    // PROFILE
    // The values are taken at W + 642, when every sample of the window is in place, and the macro
    // takes them from there on. The results count from the earliest end of the profile.
    function void run_profile(int field);
      int sums[512];
      foreach (profile_cur[a]) profile_prev[a] = profile_cur[a];
      for (int lag = -384; lag <= 127; lag++) begin
        int sum = 0;
        int magnitude;
        for (int n = 0; n < 511; n++) begin
          int x = sample[(field + 4 + n + lag) & RING_MASK];
          sum += pn[n] ? x : -x;
        end
        sums[lag + 384] = sum;
        magnitude = (sum < 0) ? -sum : sum;
        magnitude = magnitude >>> 2;
        if (magnitude > 65535) magnitude = 65535;
        profile_cur[lag + 384] = magnitude;
      end
      result_peak = 0;
      result_lag = -384;
      result_negative = 0;
      for (int lag = -384; lag <= -1; lag++)
        if (profile_cur[lag + 384] > result_peak) begin
          result_peak = profile_cur[lag + 384];
          result_lag = lag;
          result_negative = sums[lag + 384] < 0;
        end
      result_main = profile_cur[384];
      result_main_negative = sums[384] < 0;
      profile_lo = field + PROFILE_FIRST;
      profile_hi = field + PROFILE_LAST;
    endfunction

    // The end of the profile: its results and flag, unless a move dropped it.
    function void end_profile(int field);
      bit flagged;
      end_lo = field + profile_end_first;
      end_hi = field + PROFILE_LAST;
      set_status(ST_PROFILE_BUSY, 0, end_lo, end_hi);
      profile_running = 0;
      end_flagged = 0;
      end_took_results = !profile_dropped;
      if (profile_dropped) begin
        profiles_dropped++;
        return;
      end
      if (margin_change >= end_lo - REG_SLACK && margin_change <= end_hi + REG_SLACK)
        amb("RELOC_MARGIN written while a profile may finish");
      flagged = (16 * result_peak) > ((16 + reloc_margin) * result_main) && result_negative == result_main_negative;
      earlier_lag = shown_lag;
      earlier_peak = shown_peak;
      earlier_main = shown_main;
      earlier_negative = shown_negative;
      shown_lag = result_lag;
      shown_peak = result_peak;
      shown_main = result_main;
      shown_negative = result_negative;
      peak_lag_log.set(result_lag & 16'h03ff, end_lo, end_hi);
      peak_mag_log.set(result_peak, end_lo, end_hi);
      main_mag_log.set(result_main, end_lo, end_hi);
      set_status(ST_PRE_ECHO, flagged, end_lo, end_hi);
      end_flagged = flagged;
      profiles_done++;
      if (flagged) begin
        if (auto_change >= end_lo - REG_SLACK && auto_change <= end_hi + REG_SLACK)
          amb("CONTROL.AUTO written while a flagged profile may finish");
        if (lag_blocked && result_lag != blocked_lag) lag_blocked = 0;
        if (auto_reloc && lanes_change >= end_lo - REG_SLACK && lanes_change <= end_hi + REG_SLACK)
          amb("DFE lane enables written while a flagged profile may finish");
        if (auto_reloc && feedback_enabled(result_lag) && !(lag_blocked && result_lag == blocked_lag)) begin
          pending_auto = 1;
          pending_auto_lag = result_lag;
          request_relocation(result_lag, end_lo, end_hi, 1);
          if (reloc_state == RELOC_WAIT) auto_relocations++;
        end
      end
    endfunction

    function bit profile_possible(int address, int value, int a, int b);
      if (!profile_known) return 1;
      if (b < profile_lo - 128) return profile_cur[address] == value;
      if (a > profile_hi) return profile_cur[address] == value;
      return profile_cur[address] == value || profile_prev[address] == value;
    endfunction

    // TRACKER, on each written entry
    function void free_slots();
      foreach (slot_used[k]) begin
        slot_used[k] = 0;
        slot_expect[k] = 0;
        slot_hits[k] = 0;
      end
    endfunction

    function int clip(int value, int limit);
      if (value > limit) return limit;
      if (value < -limit) return -limit;
      return value;
    endfunction

    // s(j) while locked, or from samples clipped to [-T/4, T/4] while searching
    function int sync_score(int j, int threshold);
      int limit = locked ? 1 << 30 : threshold >>> 2;
      return clip(sample[j & RING_MASK], limit) - clip(sample[(j + 1) & RING_MASK], limit)
             - clip(sample[(j + 2) & RING_MASK], limit) + clip(sample[(j + 3) & RING_MASK], limit);
    endfunction

    // A threshold written next to this entry may have clipped each of its samples and set
    // the pass level either way. Every decision while searching enters the pass map.
    function bit threshold_unsure(int j);
      int low_limit = locked ? 1 << 30 : sync_threshold_before >>> 2;
      int high_limit = locked ? 1 << 30 : sync_threshold >>> 2;
      int low_pass = (3 * sync_threshold_before) >>> 2;
      int high_pass = (3 * sync_threshold) >>> 2;
      int score_low = 0;
      int score_high = 0;
      if (!near(now(), sync_change)) return 0;
      if (locked && j != expected) return 0;
      for (int k = 0; k < 4; k++) begin
        int sign = (k == 0 || k == 3) ? 1 : -1;
        int a = sign * clip(sample[(j + k) & RING_MASK], low_limit);
        int b = sign * clip(sample[(j + k) & RING_MASK], high_limit);
        score_low += (a < b) ? a : b;
        score_high += (a < b) ? b : a;
      end
      if (low_pass > high_pass) begin
        int swap = low_pass;
        low_pass = high_pass;
        high_pass = swap;
      end
      return score_low < high_pass && score_high >= low_pass;
    endfunction

    function void tracker(int index);
      int confirm = (3 * sync_threshold) >>> 2;
      seg_flag[index & RING_MASK] = locked && index == expected;
      if (index >= 3) begin
        int j = index - 3;
        int s = sync_score(j, sync_threshold);
        bit pass = s >= confirm;
        if (threshold_unsure(j)) amb("SYNC_THRESHOLD written next to an entry that it decides");
        if (!locked) begin
          bit claimed = 0;
          bit seen = pass_map[searched];
          pass_map[searched] = pass;
          searched = (searched + 1) % SEGMENT_LENGTH;
          for (int k = 0; k < SLOTS; k++) begin
            if (slot_used[k] && slot_expect[k] == j) begin
              claimed = 1;
              if (pass) begin
                slot_hits[k]++;
                slot_expect[k] = j + SEGMENT_LENGTH;
                if (slot_hits[k] == LOCK_HITS) begin
                  locked = 1;
                  expected = j + SEGMENT_LENGTH;
                  misses = 0;
                  lock_candidate = j;
                  free_slots();
                  update_lock_pin(index, index + STATUS_SLACK);
                end
              end else begin
                slot_used[k] = 0;
              end
              break;
            end
          end
          // a second pass in a row takes the lowest free slot with two hits
          if (!locked && !claimed && pass && seen) begin
            bit taken = 0;
            for (int k = 0; k < SLOTS; k++) begin
              if (!slot_used[k]) begin
                slot_used[k] = 1;
                slot_expect[k] = j + SEGMENT_LENGTH;
                slot_hits[k] = 2;
                taken = 1;
                break;
              end
            end
            if (!taken) slots_missed++;
          end
        end else if (j == expected) begin
          if (pass) misses = 0;
          else misses++;
          expected = expected + SEGMENT_LENGTH;
          if (misses == LOSS_MISSES) begin
            lose_lock(j);
          end else begin
            // after a move back the next start can come before the last correlation ends
            if (field_start_pending >= 0) begin
              int previous = field_start_pending;
              if (correlate(previous) >= field_threshold ||
                  (moved_during_field && correlate(previous + moved_lag) >= field_threshold))
                amb("segment start before the field correlation of the last one ended");
              moved_during_field = 0;
            end
            field_start_pending = j;
          end
        end
      end
      if (locked && lock_candidate >= 0 && index == lock_candidate + 514) begin
        if (correlate(lock_candidate) >= field_threshold)
          amb("field sync in the segment the tracker locked on");
        lock_candidate = -1;
      end
      if (locked && field_start_pending >= 0 && index == field_start_pending + 514) begin
        int start = field_start_pending;
        int f = correlate(start);
        field_start_pending = -1;
        if (moved_during_field) begin
          if (f >= field_threshold || correlate(start + moved_lag) >= field_threshold)
            amb("field sync being correlated across a move");
          moved_during_field = 0;
        end else if (f >= field_threshold) begin
          new_field(start);
        end
      end
    endfunction

    function int correlate(int start);
      int sum = 0;
      for (int n = 0; n < 511; n++) begin
        int x = sample[(start + 4 + n) & RING_MASK];
        sum += pn[n] ? x : -x;
      end
      return sum >>> 4;
    endfunction

    function void lose_lock(int j);
      int index = now();
      if (index >= request_window_lo && index <= request_window_hi + STATUS_SLACK)
        amb("relocation request next to a loss of lock");
      // The move back acts on the tracker from the entry after the one whose symbol reads
      // its point, one entry before the model moves it.
      if (restore_countdown == 1) amb("lock lost on the entry after a move back");
      if (running && (reloc_state != RELOC_IDLE || restore_countdown > 0)) cut_relocation();
      else if (index >= restore_lo && index <= restore_hi) amb("lock lost while a coefficient write-back may run");
      locked = 0;
      free_slots();
      field_seen = 0;
      field_pending = 0;
      lag_blocked = 0;
      field_start_pending = -1;
      aligned = 0;
      update_lock_pin(index, index + STATUS_SLACK);
    endfunction

    function void new_field(int start);
      int index = now();
      if (near(index, datapath_reg_change)) amb("FIELD_THRESHOLD or another register written at a field sync");
      if (index >= request_lo && index <= request_hi) amb("field sync detected while a coefficient save may run");
      field_index = start;
      field_seen = 1;
      field_pending = 1;
      update_lock_pin(index, index + STATUS_SLACK);
      if (reloc_state == RELOC_WAIT) begin
        // the symbol that reads the move point is the last on the old path
        int point = (read_delay >= D_FIELD_MOVE) ? start - 64 : start + 768;
        int move_write = point + read_delay;
        if (move_write <= index) amb("move point reached before its field sync is found");
        reloc_state = RELOC_ARMED;
        move_point = point;
      end
      if (profile_running || (index >= end_lo && index <= end_hi)) amb("field sync while a profile may run");
      if (!profile_running && running) begin
        profile_running = 1;
        profile_dropped = 0;
        profile_field = start;
        profile_known = 1;
        set_status(ST_PROFILE_BUSY, 1, index, index + STATUS_SLACK);
      end
    endfunction

    // LANE ENABLE WRITES
    // The bench gives the entries that may start the first symbol after the write reaches
    // the core. Without it the register slack applies.
    function void lane_enable_window(int lo, int hi);
      window_lo = lo;
      window_hi = hi;
      window_given = 1;
    endfunction

    function void enable_written(int index);
      int lo = window_given ? window_lo : index - REG_SLACK;
      int hi = window_given ? window_hi : index + REG_SLACK;
      window_given = 0;
      if (!soft_start) begin
        core_ffe_enable = ffe_enable;
        core_dfe_enable = dfe_enable;
        return;
      end
      pending_value.push_back((dfe_enable << 6) | ffe_enable);
      pending_lo.push_back(lo);
      pending_hi.push_back(hi);
    endfunction

    // A write acts on the core from the first entry of its window. The join sequencer takes the
    // enables only at symbol 0 and at the slots, and a slot is exact unless the write may come
    // within one symbol of the start of a slot symbol.
    function void commit_enables(int index);
      while (pending_value.size() > 0 && pending_lo[0] <= index) begin
        int value = pending_value.pop_front();
        int lo = pending_lo.pop_front();
        int hi = pending_hi.pop_front();
        core_ffe_enable = value & 6'h3f;
        core_dfe_enable = value >> 6;
        recent_lo.push_back(lo);
        recent_hi.push_back(hi);
      end
    endfunction

    function void check_enable_windows(int w);
      while (recent_hi.size() > 0 && recent_hi[0] < w) begin
        void'(recent_lo.pop_front());
        void'(recent_hi.pop_front());
      end
      foreach (recent_hi[k])
        if (recent_lo[k] <= w && run_symbol % JOIN_SPACING <= 1)
          amb($sformatf("lane enable write may reach the core within one symbol of symbol %0d of the run", run_symbol));
    endfunction

    function void end_run();
      run_symbol = 0;
      requested_ffe = 0;
      requested_dfe = 0;
      active_ffe = 0;
      active_dfe = 0;
      join_done = 0;
      join_done_entry = -1;
      join_done_symbol = -1;
    endfunction

    // requested and active sets of symbol run_symbol, started by entry w
    function void join_step(int w);
      int room = JOIN_GROUP;
      int built_dfe = (1 << dfe_lanes) - 1;
      if (!soft_start) begin
        requested_ffe = core_ffe_enable;
        requested_dfe = core_dfe_enable & built_dfe;
        active_ffe = requested_ffe;
        active_dfe = requested_dfe;
        return;
      end
      if (run_symbol == 0) begin
        requested_ffe = core_ffe_enable;
        requested_dfe = core_dfe_enable & built_dfe;
        active_ffe = 0;
        active_dfe = 0;
        return;
      end
      if (run_symbol % JOIN_SPACING != 0) return;
      requested_ffe = core_ffe_enable;
      requested_dfe = core_dfe_enable & built_dfe;
      active_ffe &= requested_ffe;
      active_dfe &= requested_dfe;
      for (int k = 0; k < FFE_LANE_MAX && room > 0; k++) begin
        int lane = FFE_JOIN_ORDER[k];
        if (requested_ffe[lane] && !active_ffe[lane]) begin
          active_ffe[lane] = 1;
          join_log.push_back((run_symbol << 8) | lane);
          room--;
        end
      end
      for (int lane = 0; lane < dfe_lanes && room > 0; lane++) begin
        if (requested_dfe[lane] && !active_dfe[lane]) begin
          active_dfe[lane] = 1;
          join_log.push_back((run_symbol << 8) | (FFE_LANE_MAX + lane));
          room--;
        end
      end
      if (!join_done && active_ffe == requested_ffe && active_dfe == requested_dfe) begin
        join_done = 1;
        join_done_entry = w;
        join_done_symbol = run_symbol;
      end
    endfunction

    // highest lane in a set, -1 for none
    function int last_lane(int lanes);
      for (int lane = DFE_LANE_MAX - 1; lane >= 0; lane--) if (lanes[lane]) return lane;
      return -1;
    endfunction

    // A segment shifts while its own lane or a later lane of its filter is requested. The
    // shifting segments are always a prefix, so lane l - 1 still holds its old position 11 l - 1.
    function void shift_histories(int ffe_sample);
      int ffe_reach = last_lane(requested_ffe);
      int dfe_reach = last_lane(requested_dfe);
      for (int lane = ffe_reach; lane >= 0; lane--) begin
        for (int p = SEGMENT_SPAN - 1; p > 0; p--) ffe_segment[lane][p] = ffe_segment[lane][p - 1];
        ffe_segment[lane][0] = (lane == 0) ? ffe_sample : ffe_segment[lane - 1][10];
      end
      for (int lane = dfe_reach; lane >= 0; lane--) begin
        for (int p = SEGMENT_SPAN - 1; p > 0; p--) dfe_segment[lane][p] = dfe_segment[lane][p - 1];
        dfe_segment[lane][0] = (lane == 0) ? last_reference : dfe_segment[lane - 1][10];
      end
    endfunction

    // EQUALIZER SYMBOL for the entry that has just been written
    function void symbol(int w);
      int r, c, y, total, decision, reference_level, err;
      bit known_symbol;
      int known_value;
      bit ok;

      if (restore_countdown > 0) begin
        restore_countdown--;
        if (restore_countdown == 0) begin
          apply_move(-reloc_lag, 0);
          foreach (coef_ffe[k]) coef_ffe[k] = saved_ffe[k];
          foreach (coef_dfe[k]) coef_dfe[k] = saved_dfe[k];
          restore_lo = w;
          restore_hi = w + RESTORE_SPAN;
          end_relocation(0);
        end
      end

      r = w - read_delay;
      if (soft_start) check_enable_windows(w);
      join_step(w);
      shift_histories(sample[r & RING_MASK]);
      for (int p = FFE_TAPS + 1; p > 0; p--) history_valid[p] = history_valid[p - 1];
      history_valid[0] = valid[r & RING_MASK];
      c = r - 32;

      // position counter
      symbol_count++;
      if (symbol_count == 832) begin
        symbol_count = 0;
        segment_count = (segment_count + 1) % 313;
      end
      if (!aligned && seg_flag[r & RING_MASK]) symbol_count = 800;
      if (field_pending && (c == field_index || c == field_index + SEGMENT_LENGTH)) begin
        segment_count = (c == field_index) ? 0 : 1;
        symbol_count = 0;
        if (segment_count == 1) field_pending = 0;
        if (!aligned) begin
          aligned = 1;
          update_lock_pin(w, w + STATUS_SLACK);
        end
      end

      known_symbol = 0;
      known_value = 0;
      if (aligned) begin
        if (symbol_count < 4) begin
          known_symbol = 1;
          known_value = (symbol_count == 0 || symbol_count == 3) ? 5 : -5;
        end else if (segment_count == 0 && symbol_count <= 514) begin
          known_symbol = 1;
          known_value = pn[symbol_count - 4] ? 5 : -5;
        end
      end

      // filter
      total = 0;
      for (int lane = 0; lane < FFE_LANE_MAX; lane++) begin
        if (active_ffe[lane]) begin
          int acc = 0;
          for (int k = 11 * lane; k < 11 * lane + 11 && k < FFE_TAPS; k++)
            acc += coef_ffe[k] * ffe_segment[lane][k - 11 * lane];
          total += acc >>> 10;
        end
      end
      for (int lane = 0; lane < dfe_lanes; lane++) begin
        if (active_dfe[lane]) begin
          int acc = 0;
          for (int k = 11 * lane + 1; k <= 11 * lane + 11; k++)
            acc += (coef_dfe[k] * dfe_segment[lane][k - 1 - 11 * lane]) * 64;
          total += acc >>> 10;
        end
      end
      y = sat(total >>> 2, 14);

      // slicer and error
      decision = 2 * (y >>> 9) + 1;
      if (decision > 7) decision = 7;
      if (decision < -7) decision = -7;
      reference_level = known_symbol ? known_value : decision;
      err = sat(256 * reference_level - y, 12);
      ok = adapt && history_valid[CENTRE_TAP] && (known_symbol || decision_directed);

      // LMS with the error of two symbols back
      if (error_ok_2) begin
        int index = now();
        if (error_2 != 0 && ((index >= request_lo && index <= request_hi) ||
                             (index >= restore_lo && index <= restore_hi)))
          amb("LMS update while a coefficient save or restore may run");
        for (int lane = 0; lane < FFE_LANE_MAX; lane++) begin
          if (active_ffe[lane]) begin
            for (int k = 11 * lane; k < 11 * lane + 11 && k < FFE_TAPS; k++)
              coef_ffe[k] = sat(coef_ffe[k] + lms_delta(error_2 * ffe_segment[lane][k + 2 - 11 * lane], mu_ffe), 16);
          end
        end
        for (int lane = 0; lane < dfe_lanes; lane++) begin
          if (active_dfe[lane]) begin
            for (int k = 11 * lane + 1; k <= 11 * lane + 11; k++)
              coef_dfe[k] = sat(coef_dfe[k] + lms_delta(error_2 * 64 * dfe_segment[lane][k + 1 - 11 * lane], mu_dfe), 16);
          end
        end
      end
      error_2 = error_1;
      error_ok_2 = error_ok_1;
      error_1 = err;
      error_ok_1 = ok;
      last_reference = reference_level;
      run_symbol++;

      // decision into the output buffer
      begin
        bit seg_sync = aligned && symbol_count == 0;
        bit field_sync = aligned && symbol_count == 0 && segment_count == 0;
        int soft_value = sat(y >>> 4, 8);
        out_entry[c & RING_MASK] = {history_valid[CENTRE_TAP], field_sync, seg_sync, soft_value[7:0]};
        out_epoch[c & RING_MASK] = run_epoch;
        out_delay[c & RING_MASK] = read_delay;
        out_unsure[c & RING_MASK] = 0;
        // A symbol under a partly restored set keeps the DFE history exact only
        // with a known reference, and its error must not adapt.
        if (restore_unsure > 0) begin
          out_unsure[c & RING_MASK] = 1;
          if (!known_symbol) amb("restore copy over a symbol whose reference is not known");
          if (ok) amb("restore copy over a symbol whose error may adapt");
          restore_unsure--;
        end
        if (c <= w - (LATENCY - POP_START)) amb("decision written after its entry was pushed");
      end

      // relocation watch
      if (reloc_state == RELOC_WATCH_WAIT && aligned && symbol_count == 0) begin
        reloc_state = RELOC_WATCH;
        watch_sum = 0;
        watch_segments = 0;
      end
      // A segment end is judged two symbols after the symbol that ends it, so that a loss
      // of lock decided by the entry of either drops it.
      if (reloc_state == RELOC_WATCH && watch_judge_countdown > 0) begin
        watch_judge_countdown--;
        if (watch_judge_countdown == 0) begin
          if (near(w, conv_change)) amb("CONV_THRESHOLD written at a segment end of a watch");
          segment_error_log.set(watch_energy, watch_end_entry, watch_end_entry + STATUS_SLACK);
          watch_segments++;
          if (watch_energy < conv_threshold) begin
            end_relocation(1);
          end else if (watch_segments == 8) begin
            bit differ = 0;
            // the move back acts on the fourth symbol after the segment end
            restore_countdown = 2;
            reloc_state = RELOC_IDLE;
            // The copy starts in the next symbol and takes cycles, not entries, so
            // the products of the symbols that follow may see any mix of the two sets.
            foreach (coef_ffe[k]) if (coef_ffe[k] != saved_ffe[k]) differ = 1;
            foreach (coef_dfe[k]) if (coef_dfe[k] != saved_dfe[k]) differ = 1;
            if (differ) begin
              restore_unsure = restore_countdown + RESTORE_SYMBOLS;
              restores_differing++;
            end
          end
        end
      end
      if (reloc_state == RELOC_WATCH) begin
        if (history_valid[CENTRE_TAP]) watch_sum += err * err;
        if (watch_sum > 64'hffffffff) watch_sum = 64'hffffffff;
        if (symbol_count == 831) begin
          watch_energy = watch_sum >>> 16;
          watch_end_entry = w;
          watch_judge_countdown = 2;
          watch_sum = 0;
        end
      end

      // The symbol that reads the move point is served on the old path, and the jump
      // acts from the next symbol on, as the move strobe follows the latest read index.
      if (reloc_state == RELOC_ARMED && r == move_point) begin
        apply_move(reloc_lag, 1);
        reloc_state = RELOC_WATCH_WAIT;
      end

      last_centre = c;
      last_y = y;
      last_decision = decision;
      last_ref = reference_level;
      last_error = err;
      last_known = known_symbol;
      last_centre_valid = history_valid[CENTRE_TAP];
      symbol_done = 1;
      symbols++;
    endfunction

    function int lms_delta(int u, int mu);
      if (mu == 0) return u;
      return (u + (1 << (mu - 1))) >>> mu;
    endfunction

    // ONE ENTRY from the input FIFO
    function void push_entry(int raw, bit entry_valid);
      int index = written;
      bit run_now;
      bit lock_before;
      int value = raw;
      if (value >= 512) value -= 1024;
      sample[index & RING_MASK] = entry_valid ? value : 0;
      valid[index & RING_MASK] = entry_valid;
      written++;
      symbol_done = 0;
      pending_auto = 0;

      lock_before = locked;
      tracker(index);
      if (profile_running && index == profile_field + PROFILE_FIRST) run_profile(profile_field);
      if (profile_running && index == profile_field + profile_end_first) end_profile(profile_field);

      commit_enables(index);
      run_now = locked && written >= read_delay + 64;
      if (run_now && !running) begin
        run_epoch++;
        end_run();
        if (near(index, datapath_reg_change)) amb("register written as the equalizer starts");
      end

      // The entry that completes the start condition starts no symbol. The entry that
      // decides a lost lock is still served, unaligned, and the centre-tap setting then
      // replaces whatever its LMS update wrote.
      if (running) symbol(index);
      if (lock_before && !locked) centre_tap();
      if (running && !run_now) end_run();
      running = run_now;

      // push towards the output FIFO
      begin
        int j = index - (LATENCY - POP_START);
        if (j >= 0) begin
          if (run_epoch > 0 && out_epoch[j & RING_MASK] == run_epoch)
            pushed_entry[j & RING_MASK] = out_entry[j & RING_MASK];
          else
            pushed_entry[j & RING_MASK] = 0;
          pushed_unsure[j & RING_MASK] = out_unsure[j & RING_MASK];
        end
      end
    endfunction

    // output entry launched on the in_clk edge that captures entry index + 2000
    function int expected_output(int index);
      if (index < 0) return 0;
      return pushed_entry[index & RING_MASK];
    endfunction

    function bit output_unsure(int index);
      if (index < 0) return 0;
      return pushed_unsure[index & RING_MASK];
    endfunction

  endclass

endpackage
