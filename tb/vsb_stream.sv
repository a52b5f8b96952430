// 8-VSB sample stream through a multipath channel with noise, for the testbench.
`timescale 1ns/1ps
package vsb_stream_pkg;

  localparam int SEGMENT = 832;
  localparam int MAX_PATHS = 6;
  localparam int MAX_PHASES = 8;
  localparam int MAX_GAPS = 64;

  // Random 8-VSB data passes the candidate threshold about 26 times a segment,
  // more than the tracker has slots. Data up to the fourth sync is redrawn until
  // no data position comes within this margin of the threshold, so that the
  // tracker locks on the fourth sync whatever the channel.
  localparam int REPAIR_MARGIN = 64;
  localparam int SYNC_MARGIN   = 32;
  localparam int LOCK_SYNCS    = 4;

  class vsb_stream;

    // SETTINGS
    int  sync_position;       // stream position of the first segment sync
    int  field_period;        // segments from one field sync to the next
    int  first_field;         // segment number of the first field sync
    bit  with_sync;
    int  noise_sigma;         // noise in 1/1024 of a sample LSB
    int  repair_windows[$];   // segment numbers where a repaired run of LOCK_SYNCS segments begins
    bit  lock_by_fourth;      // the tracker must lock on the fourth sync (no repair at the start)
    int  candidate_threshold; // SYNC_THRESHOLD of the run
    int  quiet_end;           // positions before it are invalid zeros

    int  phase_count;
    int  phase_start[MAX_PHASES];
    int  path_count[MAX_PHASES];
    int  path_delay[MAX_PHASES][MAX_PATHS];
    int  path_gain[MAX_PHASES][MAX_PATHS];    // 1.0 = 16384

    int  gap_count;
    int  gap_start[MAX_GAPS];
    int  gap_length[MAX_GAPS];
    bit  gap_garbage[MAX_GAPS];

    // STREAM
    int  first;
    int  last;
    int  span;                // symbols generated beyond each end
    int  level[];
    byte kind[];              // 0 data, 1 segment sync, 2 PN511
    int  noise[];
    int  sample[];
    bit  valid[];
    bit  pn[511];
    int unsigned level_state;
    int unsigned noise_state;
    int unsigned repair_state;
    int unsigned garbage_state;
    int  repairs;

    function new(int unsigned seed);
      level_state = seed ^ 32'h9e3779b9;
      noise_state = seed ^ 32'h85ebca6b;
      repair_state = seed ^ 32'hc2b2ae35;
      garbage_state = seed ^ 32'h27d4eb2f;
      if (level_state == 0) level_state = 1;
      candidate_threshold = 16'h0480;
      sync_position = 80;
      field_period = 3;
      first_field = LOCK_SYNCS;
      with_sync = 1;
      noise_sigma = 0;
      repair_windows = '{0};
      lock_by_fourth = 0;
      quiet_end = 40;
      phase_count = 0;
      gap_count = 0;
      span = 400;
      repairs = 0;
      make_pn();
    endfunction

    function void make_pn();
      bit b[520];
      b[0] = 0; b[1] = 0; b[2] = 0; b[3] = 0; b[4] = 0; b[5] = 0; b[6] = 0; b[7] = 1; b[8] = 0;
      for (int n = 0; n + 9 < 511; n++)
        b[n + 9] = b[n + 7] ^ b[n + 6] ^ b[n + 4] ^ b[n + 3] ^ b[n + 1] ^ b[n];
      for (int n = 0; n < 511; n++) pn[n] = b[n];
    endfunction

    // separate generators, so that a position's content does not depend on the build length
    function int unsigned next_random(ref int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_level(ref int unsigned state);
      int unsigned value = next_random(state);
      return 2 * int'(value[18:16]) - 7;
    endfunction

    // a path arriving delay symbols after the main path; negative for a pre-echo
    function void add_phase(int start, int delays[$], int gains[$]);
      phase_start[phase_count] = start;
      path_count[phase_count] = delays.size();
      foreach (delays[k]) begin
        path_delay[phase_count][k] = delays[k];
        path_gain[phase_count][k] = gains[k];
      end
      phase_count++;
    endfunction

    function void add_gap(int start, int length, bit garbage);
      gap_start[gap_count] = start;
      gap_length[gap_count] = length;
      gap_garbage[gap_count] = garbage;
      gap_count++;
    endfunction

    function int phase_at(int position);
      int phase = 0;
      for (int k = 0; k < phase_count; k++)
        if (position >= phase_start[k]) phase = k;
      return phase;
    endfunction

    function int symbol_kind(int position, output int value);
      int offset, segment;
      value = 0;
      if (!with_sync) return 0;
      offset = position - sync_position;
      segment = (offset >= 0) ? offset / SEGMENT : -((-offset + SEGMENT - 1) / SEGMENT);
      offset = offset - segment * SEGMENT;
      if (offset < 4) begin
        value = (offset == 0 || offset == 3) ? 5 : -5;
        return 1;
      end
      if (segment >= first_field && (segment - first_field) % field_period == 0 && offset <= 514) begin
        value = pn[offset - 4] ? 5 : -5;
        return 2;
      end
      return 0;
    endfunction

    function bit is_sync_start(int position);
      int offset = position - sync_position;
      return with_sync && offset >= 0 && offset % SEGMENT == 0;
    endfunction

    function bit is_field_start(int position);
      int offset = position - sync_position;
      if (!with_sync || offset < 0 || offset % SEGMENT != 0) return 0;
      return offset / SEGMENT >= first_field && (offset / SEGMENT - first_field) % field_period == 0;
    endfunction

    function int gaussian();
      longint sum = 0;
      for (int k = 0; k < 12; k++) begin
        int unsigned value = next_random(noise_state);
        sum += value[15:0];
      end
      return int'(sum - 6 * 65536);
    endfunction

    function void compute(int position);
      int at = position - first + span;
      int phase = phase_at(position);
      longint acc = noise[at];
      int value;
      for (int k = 0; k < path_count[phase]; k++)
        acc += longint'(path_gain[phase][k]) * 64 * level[at - path_delay[phase][k]];
      value = int'((acc + 8192) >>> 14);
      if (value > 511) value = 511;
      if (value < -512) value = -512;
      sample[at] = value;
    endfunction

    function int processed(int position);
      int at = position - first + span;
      return valid[at] ? sample[at] : 0;
    endfunction

    function int s_at(int position);
      return processed(position) - processed(position + 1) - processed(position + 2) + processed(position + 3);
    endfunction

    // positions first..last are driven
    function void build(int first_position, int last_position);
      int size;
      first = first_position;
      last = last_position;
      size = last - first + 1 + 2 * span;
      level = new[size];
      kind = new[size];
      noise = new[size];
      sample = new[size];
      valid = new[size];
      for (int at = 0; at < size; at++) begin
        int value;
        int position = at + first - span;
        kind[at] = symbol_kind(position, value);
        level[at] = (kind[at] != 0) ? value : random_level(level_state);
        noise[at] = int'((longint'(gaussian()) * noise_sigma) >>> 12);
        valid[at] = 1;
      end
      for (int position = first - span; position < quiet_end; position++) valid[position - first + span] = 0;
      for (int g = 0; g < gap_count; g++)
        for (int position = gap_start[g]; position < gap_start[g] + gap_length[g]; position++)
          if (position >= first - span && position <= last + span)
            valid[position - first + span] = 0;
      for (int position = first - span + 200; position <= last + span - 200; position++) compute(position);
      if (with_sync) repair();
      for (int at = 0; at < size; at++) begin
        if (!valid[at]) begin
          int unsigned value = next_random(garbage_state);
          bit garbage = 0;
          int position = at + first - span;
          for (int g = 0; g < gap_count; g++)
            if (position >= gap_start[g] && position < gap_start[g] + gap_length[g]) garbage = gap_garbage[g];
          sample[at] = garbage ? int'(value[9:0]) - 512 : 0;
        end
      end
    endfunction

    function int max_delay();
      int reach = 0;
      for (int phase = 0; phase < phase_count; phase++)
        for (int k = 0; k < path_count[phase]; k++) begin
          int d = path_delay[phase][k];
          if (d > reach) reach = d;
          if (-d > reach) reach = -d;
        end
      return reach;
    endfunction

    function void repair();
      foreach (repair_windows[w]) repair_window(sync_position + repair_windows[w] * SEGMENT);
    endfunction

    function void repair_window(int first_sync);
      int reach = max_delay();
      int sync_floor = candidate_threshold + SYNC_MARGIN;
      int first_position = first_sync - SEGMENT;
      int last_position = first_sync + (LOCK_SYNCS - 1) * SEGMENT + 3;
      if (first_position < first) first_position = first;
      for (int pass = 0; pass < 400; pass++) begin
        bit changed = 0;

        // weak syncs: redraw the data that reach them through the echoes
        for (int segment = 0; segment < LOCK_SYNCS; segment++) begin
          int sync = first_sync + segment * SEGMENT;
          if (s_at(sync) < sync_floor) begin
            int phase = phase_at(sync);
            for (int k = 0; k < path_count[phase]; k++) begin
              for (int j = 0; j < 4; j++) begin
                int at = sync + j - path_delay[phase][k] - first + span;
                if (path_delay[phase][k] != 0 && kind[at] == 0) level[at] = random_level(repair_state);
              end
            end
            for (int p = sync - 2 * reach - 1; p <= sync + 4 + 2 * reach; p++) compute(p);
            changed = 1;
            repairs++;
          end
        end

        // data near the candidate threshold; a field sync's own PN511 stretch is left as it is
        for (int position = first_position; position <= last_position; position++) begin
          if (!is_sync_start(position) && s_at(position) >= candidate_threshold - REPAIR_MARGIN) begin
            int phase = phase_at(position);
            bit redrawn = 0;
            for (int path = 0; path < path_count[phase]; path++) begin
              for (int k = 0; k < 4; k++) begin
                int at = position + k - path_delay[phase][path] - first + span;
                if (kind[at] == 0) begin
                  level[at] = random_level(repair_state);
                  redrawn = 1;
                end
              end
            end
            if (redrawn) begin
              for (int p = position - 2 * reach - 1; p <= position + 4 + 2 * reach; p++) compute(p);
              changed = 1;
              repairs++;
            end
          end
        end
        if (!changed) return;
      end
      $display("BENCH FAIL: stream repair did not settle");
      $finish;
    endfunction

    function int sample_at(int position);
      if (position < first || position > last) return 0;
      return sample[position - first + span];
    endfunction

    function bit valid_at(int position);
      if (position < first || position > last) return 0;
      return valid[position - first + span];
    endfunction

    function int level_at(int position);
      return level[position - first + span];
    endfunction

    function int kind_at(int position);
      return kind[position - first + span];
    endfunction

  endclass

endpackage
