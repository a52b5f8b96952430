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
    ACT_END
  } action_kind_t;

  // lock comes at the end of the second search window, so the equalizer
  // starts reading near index LOCK_INDEX - 1000
  localparam int LOCK_INDEX    = 1666;
  localparam int ORIGIN_SLACK  = 16;     // uncertainty of index 0 against the bench's estimate
  localparam int START_SYMBOLS = 210;    // symbols that flush the histories

  // relocation run: entries where its steps start
  localparam int REL_AFTER_RESTORE = 16700;
  localparam int REL_SECOND        = 20800;
  localparam int REL_THIRD         = 24100;
  localparam int REL_FOURTH        = 27400;
  localparam int REL_END           = 30800;

  class plan_action;
    int epoch;
    int position;
    action_kind_t kind;
    int address;
    int data;
  endclass

  class test_plan;
    string name;
    int    in_clk_cycles;      // in_clk period in clk cycles, 0 for 92.9 ns
    int    end_position;       // position in the last epoch where the run ends
    int    epochs;
    plan_action actions[$];

    function new(string test_name);
      name = test_name;
      in_clk_cycles = 0;
      epochs = 1;
      build_actions();
    endfunction

    function void add(int epoch, int position, action_kind_t kind, int address = 0, int data = 0);
      plan_action item = new;
      item.epoch = epoch;
      item.position = position;
      item.kind = kind;
      item.address = address;
      item.data = data;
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

    // STREAMS

    // Invalid entries under the first symbols, so that the equalizer's state is
    // the same whichever entry it starts on.
    function void add_start_gap(vsb_stream stream);
      stream.add_gap(LOCK_INDEX - 1000 - ORIGIN_SLACK, START_SYMBOLS + 2 * ORIGIN_SLACK, 1);
    endfunction

    function vsb_stream stream_for(int epoch, int unsigned seed);
      vsb_stream stream = new(seed + 101 * epoch);
      stream.noise_sigma = 4 * 1024;
      stream.first_field = 2;
      stream.repair_segments = 2;
      case (name)
        "full_load", "throughput": begin
          stream.add_phase(-100000, '{0, -12, 20, 60}, '{11469, 2867, 3440, 1720});
          add_start_gap(stream);
        end
        "partial_load": begin
          stream.add_phase(-100000, '{0}, '{16384});
          add_start_gap(stream);
        end
        "idle", "spi", "bist_idle": begin
          stream.with_sync = 0;
          stream.noise_sigma = 2 * 1024;
          stream.add_phase(-100000, '{}, '{});
          if (name == "bist_idle" && epoch == 1) begin
            stream = new(seed + 7);
            stream.noise_sigma = 4 * 1024;
            stream.first_field = 2;
            stream.repair_segments = 2;
            stream.add_phase(-100000, '{0, -12, 20}, '{11469, 2867, 3440});
            add_start_gap(stream);
          end
        end
        "errors": begin
          if (epoch == 0) begin
            stream.with_sync = 0;
            stream.add_phase(-100000, '{0, 15}, '{13107, 3277});
          end else begin
            stream.add_phase(-100000, '{0, 15}, '{13107, 3277});
            stream.add_phase(2600, '{}, '{});
            add_start_gap(stream);
          end
        end
        "resets", "bist_traffic": begin
          stream.add_phase(-100000, '{0, -12, 20}, '{11469, 2867, 3440});
          add_start_gap(stream);
          add_signature_gaps(stream, 1000, 4);
        end
        "latency": begin
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(1800, '{0, -144, 240}, '{9011, 7373, 7373});
          add_start_gap(stream);
          add_signature_gaps(stream, 1000, epoch == 2 ? 40 : 4);
        end
        "relocation": begin
          stream.field_period = 4;
          stream.add_phase(-100000, '{0}, '{11469});
          stream.add_phase(3000, '{0, -24}, '{8192, 11469});
          stream.add_phase(REL_AFTER_RESTORE, '{0, -100, -300}, '{8192, 7373, 7373});
          stream.add_phase(REL_THIRD, '{-300, 84}, '{9830, 7373});
          add_start_gap(stream);
        end
        default: begin
          stream.add_phase(-100000, '{0}, '{16384});
          add_start_gap(stream);
        end
      endcase
      return stream;
    endfunction

    // gaps of 1 to 5 entries in the data part of segments, as a latency signature
    function void add_signature_gaps(vsb_stream stream, int from, int count);
      int position = from;
      for (int k = 0; k < count; k++) begin
        int segment_start;
        position = position + 700 + 37 * (k % 5);
        segment_start = stream.sync_position + ((position - stream.sync_position) / SEGMENT) * SEGMENT;
        if (position - segment_start < 530) position = segment_start + 530 + 11 * k % 200;
        if (position - segment_start > 790) position = segment_start + SEGMENT + 530;
        if (!stream.is_field_start(segment_start + SEGMENT) && !stream.is_field_start(segment_start))
          stream.add_gap(position, 1 + k % 5, 0);
      end
    endfunction

    // ACTIONS

    function void build_actions();
      case (name)
        "full_load": begin
          add(0, 200, ACT_STATUS);
          add(0, 3900, ACT_PROFILE_READS);
          add(0, 4200, ACT_STATUS);
          end_position = 4380;
        end
        "partial_load": begin
          add(0, 20, ACT_WRITE, 8'h03, 16'h000c);
          add(0, 20, ACT_WRITE, 8'h04, 16'h003f);
          add(0, 20, ACT_WRITE, 8'h05, 16'h0000);
          add(0, 4200, ACT_STATUS);
          end_position = 4380;
        end
        "idle": begin
          add(0, 2000, ACT_STATUS);
          add(0, 4200, ACT_STATUS);
          end_position = 4380;
        end
        "throughput": begin
          in_clk_cycles = 11;
          add(0, 3000, ACT_STATUS);
          end_position = 4150;
        end
        "errors": begin
          add(0, 1700, ACT_STATUS);
          add(0, 2300, ACT_SOFT_RESET);
          add(0, 2400, ACT_SOFT_RELEASE);
          add(1, 3300, ACT_STATUS);
          add(1, 8800, ACT_STATUS);
          end_position = 9300;
        end
        "resets": begin
          add(0, 3000, ACT_RESET);
          add(1, -8, ACT_READ, 8'h00);
          add(1, -8, ACT_WRITE, 8'h09, 16'h0345);
          add(1, 3000, ACT_SOFT_RESET);
          add(1, 3100, ACT_SOFT_RELEASE);
          add(2, -8, ACT_READ, 8'h09);
          add(2, 1500, ACT_CS_ABORT, 8'h02, 16'h0011);
          add(2, 1500, ACT_READ, 8'h02);
          add(2, 3150, ACT_STATUS);
          end_position = 3300;
        end
        "spi": begin
          add(0, 0, ACT_REGISTER_MAP);
          end_position = 200;
        end
        "bist_idle": begin
          add(0, 300, ACT_BIST);
          add(0, 300, ACT_BIST_WAIT);
          add(1, 3300, ACT_STATUS);
          end_position = 3400;
        end
        "bist_traffic": begin
          add(0, 3200, ACT_BIST);
          add(0, 3200, ACT_SOFT_RESET);
          add(0, 3200, ACT_BIST_WAIT);
          add(0, 3200, ACT_SOFT_RELEASE);
          add(1, 3300, ACT_STATUS);
          end_position = 3400;
        end
        "latency": begin
          for (int epoch = 0; epoch < 3; epoch++) begin
            add(epoch, 10, ACT_WRITE, 8'h01, 16'h0004);     // LMS off, no automatic relocation
            add(epoch, 10, ACT_WRITE, 8'h06, 16'h0190);
            add(epoch, 10, ACT_WRITE, 8'h07, 16'h09c4);
            add(epoch, 10, ACT_WRITE, 8'h09, 16'hffff);
          end
          add(0, 3800, ACT_RESET);
          add(1, 3800, ACT_RESET);
          add(2, 3300, ACT_WRITE, 8'h0a, -144 & 16'h3ff);
          add(2, 6300, ACT_STATUS);
          add(2, 6800, ACT_WRITE, 8'h0a, 384);
          add(2, 10000, ACT_STATUS);
          end_position = 10900;
        end
        "relocation": begin
          add(0, 10, ACT_WRITE, 8'h01, 16'h000c);            // LMS off, automatic relocation on
          add(0, 10, ACT_WRITE, 8'h06, 16'h0190);
          add(0, 10, ACT_WRITE, 8'h07, 16'h09c4);
          add(0, 4300, ACT_STATUS);
          add(0, 5200, ACT_PROFILE_READS);
          add(0, 6000, ACT_PROFILE_READS);                    // while the next profile writes
          add(0, 7300, ACT_STATUS);
          add(0, 7500, ACT_WRITE, 8'h01, 16'h0004);           // automatic relocation off
          add(0, 9000, ACT_WRITE, 8'h0a, -50 & 16'h3ff);      // refused while one runs
          add(0, 9300, ACT_STATUS);
          add(0, REL_AFTER_RESTORE, ACT_STATUS);
          add(0, REL_AFTER_RESTORE, ACT_WRITE, 8'h09, 16'hffff);
          add(0, REL_AFTER_RESTORE + 300, ACT_WRITE, 8'h0a, -100 & 16'h3ff);
          add(0, REL_SECOND, ACT_STATUS);
          add(0, REL_SECOND, ACT_WRITE, 8'h0a, -200 & 16'h3ff);
          add(0, REL_THIRD, ACT_STATUS);
          add(0, REL_THIRD, ACT_WRITE, 8'h0a, 384);
          add(0, REL_FOURTH, ACT_STATUS);
          add(0, REL_FOURTH, ACT_WRITE, 8'h0a, -384 & 16'h3ff);
          add(0, REL_END - 600, ACT_STATUS);
          end_position = REL_END;
        end
        default: end_position = 1000;
      endcase
    endfunction

  endclass

endpackage
