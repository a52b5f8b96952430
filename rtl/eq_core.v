// Equalizer core: every unit inside the pad ring.
module eq_core #(
    parameter DFE_LANES = 12
) (
    input  wire       clk,
    input  wire       rst_n,

    // SAMPLE INPUT
    input  wire       in_clk,
    input  wire [9:0] in_sample,
    input  wire       in_valid,

    // SYMBOL OUTPUT
    output wire       out_clk,
    output wire [7:0] out_symbol,
    output wire       out_seg_sync,
    output wire       out_field_sync,
    output wire       out_valid,
    output wire       lock,

    // SPI
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,

    // TEST
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    // CLOCKS AND RESETS
    wire in_clk_root;
    wire spi_clk_root;
    wire regs_rst_n;
    wire dp_rst_n;
    wire in_rst_n;
    wire spi_rst_n;
    wire soft_reset;
    wire bist_hold;

    clk_rst u_clk_rst (
        .clk          (clk),
        .in_clk       (in_clk),
        .spi_sclk     (spi_sclk),
        .rst_n        (rst_n),
        .spi_cs_n     (spi_cs_n),
        .test_mode    (test_mode),
        .soft_reset   (soft_reset),
        .bist_hold    (bist_hold),
        .in_clk_root  (in_clk_root),
        .spi_clk_root (spi_clk_root),
        .regs_rst_n   (regs_rst_n),
        .dp_rst_n     (dp_rst_n),
        .in_rst_n     (in_rst_n),
        .spi_rst_n    (spi_rst_n)
    );

    // The forwarded clock leaves from the root of the in_clk tree.
    assign out_clk = in_clk_root;

    // Scan chains are stitched after placement; until then the outputs are held low.
    assign scan_out = 4'b0000;

    // REGISTER FILE OUTPUTS
    wire        adapt;
    wire        dd_enable;
    wire        auto_relocate;
    wire [3:0]  mu_ffe;
    wire [3:0]  mu_dfe;
    wire [5:0]  ffe_lanes;
    wire [21:0] dfe_lanes;
    wire [15:0] sync_threshold;
    wire [15:0] field_threshold;
    wire [3:0]  reloc_margin;
    wire [15:0] conv_threshold;
    wire        reloc_request;
    wire [9:0]  reloc_request_lag;
    wire        bist_start;
    wire        profile_read_request;
    wire [8:0]  profile_read_address;
    wire [15:0] profile_read_data;
    wire        profile_read_ready;

    // BIST BUS
    wire        bist_active;
    wire        bist_enable;
    wire        bist_mem_enable;
    wire        bist_write;
    wire        bist_read;
    wire [8:0]  bist_address;
    wire        bist_data;
    wire        bist_clear;
    wire [7:0]  bist_fail;
    wire        bist_busy;
    wire        bist_done;
    wire [7:0]  bist_pass;

    // ENTRY STREAM
    wire        entry_valid;
    wire [9:0]  entry_sample;
    wire        entry_flag;
    wire [15:0] entry_index;
    wire        seg_flag;

    in_port u_in_port (
        .in_clk       (in_clk_root),
        .in_rst_n     (in_rst_n),
        .in_sample    (in_sample),
        .in_valid     (in_valid),
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .test_mode    (test_mode),
        .entry_valid  (entry_valid),
        .entry_sample (entry_sample),
        .entry_flag   (entry_flag),
        .entry_index  (entry_index)
    );

    // INPUT SEGMENT BUFFER
    wire        eq_read_request;
    wire [11:0] eq_read_index;
    wire [11:0] eq_read_data;
    wire        eq_read_ready;
    wire        prof_read_request;
    wire [10:0] prof_read_word;
    wire        prof_read_grant;
    wire [31:0] prof_read_data;
    wire        prof_read_ready;

    inbuf u_inbuf (
        .clk               (clk),
        .rst_n             (dp_rst_n),
        .test_mode         (test_mode),
        .entry_valid       (entry_valid),
        .entry_sample      (entry_sample),
        .entry_flag        (entry_flag),
        .entry_index       (entry_index),
        .seg_flag          (seg_flag),
        .eq_read_request   (eq_read_request),
        .eq_read_index     (eq_read_index),
        .eq_read_data      (eq_read_data),
        .eq_read_ready     (eq_read_ready),
        .prof_read_request (prof_read_request),
        .prof_read_word    (prof_read_word),
        .prof_read_grant   (prof_read_grant),
        .prof_read_data    (prof_read_data),
        .prof_read_ready   (prof_read_ready),
        .bist_active       (bist_active),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_fail         (bist_fail[3:0])
    );

    // SYNC PROFILER
    wire        seg_lock;
    wire [15:0] field_index;
    wire        field_strobe;
    wire        field_seen;
    wire        profile_busy;
    wire        pre_echo;
    wire        pre_echo_strobe;
    wire [9:0]  peak_lag;
    wire [15:0] peak_magnitude;
    wire [15:0] main_magnitude;
    wire        peak_negative;
    wire        eq_running;
    wire        move_strobe;
    wire [9:0]  move_lag;

    sync_prof u_sync_prof (
        .clk                  (clk),
        .rst_n                (dp_rst_n),
        .test_mode            (test_mode),
        .entry_valid          (entry_valid),
        .entry_sample         (entry_sample),
        .entry_flag           (entry_flag),
        .entry_index          (entry_index),
        .seg_flag             (seg_flag),
        .sync_threshold       (sync_threshold),
        .field_threshold      (field_threshold),
        .reloc_margin         (reloc_margin),
        .eq_running           (eq_running),
        .move_strobe          (move_strobe),
        .move_lag             (move_lag),
        .prof_read_request    (prof_read_request),
        .prof_read_word       (prof_read_word),
        .prof_read_grant      (prof_read_grant),
        .prof_read_data       (prof_read_data),
        .prof_read_ready      (prof_read_ready),
        .profile_read_request (profile_read_request),
        .profile_read_address (profile_read_address),
        .profile_read_data    (profile_read_data),
        .profile_read_ready   (profile_read_ready),
        .seg_lock             (seg_lock),
        .field_index          (field_index),
        .field_strobe         (field_strobe),
        .field_seen           (field_seen),
        .profile_busy         (profile_busy),
        .pre_echo             (pre_echo),
        .pre_echo_strobe      (pre_echo_strobe),
        .peak_lag             (peak_lag),
        .peak_magnitude       (peak_magnitude),
        .main_magnitude       (main_magnitude),
        .peak_negative        (peak_negative),
        .bist_active          (bist_active),
        .bist_enable          (bist_enable),
        .bist_mem_enable      (bist_mem_enable),
        .bist_write           (bist_write),
        .bist_read            (bist_read),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_fail            (bist_fail[4])
    );

    // EQUALIZER: SEQUENCER, LANES, COMBINER
    wire [10:0] read_delay;
    wire [15:0] read_index;
    wire        aligned;
    wire        dec_write;
    wire [15:0] dec_index;
    wire [10:0] dec_entry;
    wire        error_strobe;
    wire [11:0] symbol_error;
    wire        error_valid;
    wire        segment_end;
    wire        segment_start;
    wire        lms_hold;
    wire        coef_reset;
    wire [15:0] setting_centre;
    wire [15:0] setting_feedback;
    wire [4:0]  setting_lane;
    wire [3:0]  setting_tap;
    wire [4:0]  coef_lane;
    wire [3:0]  coef_tap;
    wire        coef_write;
    wire [15:0] coef_write_data;
    wire [15:0] coef_read_data;
    wire        centre_pending;

    equalizer #(
        .DFE_LANES (DFE_LANES)
    ) u_equalizer (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .test_mode       (test_mode),
        .entry_valid     (entry_valid),
        .entry_index     (entry_index),
        .seg_lock        (seg_lock),
        .field_index     (field_index),
        .field_strobe    (field_strobe),
        .eq_read_request (eq_read_request),
        .eq_read_index   (eq_read_index),
        .eq_read_data    (eq_read_data),
        .eq_read_ready   (eq_read_ready),
        .adapt           (adapt),
        .dd_enable       (dd_enable),
        .mu_ffe          (mu_ffe),
        .mu_dfe          (mu_dfe),
        .ffe_lanes       (ffe_lanes),
        .dfe_lanes       (dfe_lanes),
        .move_strobe     (move_strobe),
        .move_lag        (move_lag),
        .lms_hold        (lms_hold),
        .coef_reset      (coef_reset),
        .setting_centre  (setting_centre),
        .setting_feedback (setting_feedback),
        .setting_lane    (setting_lane),
        .setting_tap     (setting_tap),
        .coef_lane       (coef_lane),
        .coef_tap        (coef_tap),
        .coef_write      (coef_write),
        .coef_write_data (coef_write_data),
        .coef_read_data  (coef_read_data),
        .centre_pending  (centre_pending),
        .eq_running      (eq_running),
        .read_delay      (read_delay),
        .read_index      (read_index),
        .aligned         (aligned),
        .dec_write       (dec_write),
        .dec_index       (dec_index),
        .dec_entry       (dec_entry),
        .error_strobe    (error_strobe),
        .symbol_error    (symbol_error),
        .error_valid     (error_valid),
        .segment_end     (segment_end),
        .segment_start   (segment_start)
    );

    // RELOCATION AND COEFFICIENT SAVE
    wire        reloc_busy;
    wire        reloc_refused;
    wire        reloc_restored;
    wire        reloc_done;
    wire [15:0] segment_error;

    reloc_ctrl #(
        .DFE_LANES (DFE_LANES)
    ) u_reloc (
        .clk               (clk),
        .rst_n             (dp_rst_n),
        .test_mode         (test_mode),
        .auto_relocate     (auto_relocate),
        .pre_echo_strobe   (pre_echo_strobe),
        .peak_lag          (peak_lag),
        .peak_magnitude    (peak_magnitude),
        .main_magnitude    (main_magnitude),
        .peak_negative     (peak_negative),
        .dfe_lanes         (dfe_lanes[DFE_LANES-1:0]),
        .reloc_request     (reloc_request),
        .reloc_request_lag (reloc_request_lag),
        .conv_threshold    (conv_threshold),
        .eq_running        (eq_running),
        .read_delay        (read_delay),
        .read_index        (read_index),
        .field_index       (field_index),
        .field_strobe      (field_strobe),
        .error_strobe      (error_strobe),
        .symbol_error      (symbol_error),
        .error_valid       (error_valid),
        .segment_end       (segment_end),
        .segment_start     (segment_start),
        .move_strobe       (move_strobe),
        .move_lag          (move_lag),
        .lms_hold          (lms_hold),
        .coef_reset        (coef_reset),
        .setting_centre    (setting_centre),
        .setting_feedback  (setting_feedback),
        .setting_lane      (setting_lane),
        .setting_tap       (setting_tap),
        .coef_lane         (coef_lane),
        .coef_tap          (coef_tap),
        .coef_write        (coef_write),
        .coef_write_data   (coef_write_data),
        .coef_read_data    (coef_read_data),
        .centre_pending    (centre_pending),
        .reloc_busy        (reloc_busy),
        .reloc_refused     (reloc_refused),
        .reloc_restored    (reloc_restored),
        .reloc_done        (reloc_done),
        .segment_error     (segment_error),
        .bist_active       (bist_active),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_fail         (bist_fail[5])
    );

    // OUTPUT ALIGNMENT BUFFER
    outbuf u_outbuf (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .test_mode       (test_mode),
        .in_clk          (in_clk_root),
        .in_rst_n        (in_rst_n),
        .entry_valid     (entry_valid),
        .entry_index     (entry_index),
        .eq_running      (eq_running),
        .dec_write       (dec_write),
        .dec_index       (dec_index),
        .dec_entry       (dec_entry),
        .out_symbol      (out_symbol),
        .out_seg_sync    (out_seg_sync),
        .out_field_sync  (out_field_sync),
        .out_valid       (out_valid),
        .bist_active     (bist_active),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[7:6])
    );

    // SPI REGISTER PORT
    spi_regs #(
        .DFE_LANES (DFE_LANES)
    ) u_spi (
        .spi_clk              (spi_clk_root),
        .spi_rst_n            (spi_rst_n),
        .spi_mosi             (spi_mosi),
        .spi_miso             (spi_miso),
        .clk                  (clk),
        .rst_n                (regs_rst_n),
        .test_mode            (test_mode),
        .soft_reset           (soft_reset),
        .adapt                (adapt),
        .dd_enable            (dd_enable),
        .auto_relocate        (auto_relocate),
        .mu_ffe               (mu_ffe),
        .mu_dfe               (mu_dfe),
        .ffe_lanes            (ffe_lanes),
        .dfe_lanes            (dfe_lanes),
        .sync_threshold       (sync_threshold),
        .field_threshold      (field_threshold),
        .reloc_margin         (reloc_margin),
        .conv_threshold       (conv_threshold),
        .reloc_request        (reloc_request),
        .reloc_request_lag    (reloc_request_lag),
        .bist_start           (bist_start),
        .profile_read_request (profile_read_request),
        .profile_read_address (profile_read_address),
        .profile_read_data    (profile_read_data),
        .profile_read_ready   (profile_read_ready),
        .seg_lock             (seg_lock),
        .field_seen           (field_seen),
        .aligned              (aligned),
        .pre_echo             (pre_echo),
        .reloc_busy           (reloc_busy),
        .reloc_refused        (reloc_refused),
        .reloc_restored       (reloc_restored),
        .reloc_done           (reloc_done),
        .profile_busy         (profile_busy),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_pass            (bist_pass),
        .read_delay           (read_delay),
        .peak_lag             (peak_lag),
        .peak_magnitude       (peak_magnitude),
        .main_magnitude       (main_magnitude),
        .segment_error        (segment_error)
    );

    // MEMORY BIST
    mbist u_mbist (
        .clk             (clk),
        .rst_n           (regs_rst_n),
        .test_mode       (test_mode),
        .bist_start      (bist_start),
        .bist_fail       (bist_fail),
        .bist_active     (bist_active),
        .bist_hold       (bist_hold),
        .bist_enable     (bist_enable),
        .bist_mem_enable (bist_mem_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_pass       (bist_pass)
    );

    // LOCK PIN
    reg lock_q;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            lock_q <= 1'b0;
        end else begin
            lock_q <= seg_lock & aligned;
        end
    end

    assign lock = lock_q;

endmodule
