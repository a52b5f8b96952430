// Karibib-EQ die with its pad ring around the equalizer core.
module karibib #(
    parameter DFE_LANES = 12
) (
    // WEST
    input  wire [9:0] in_sample,
    input  wire       in_valid,
    input  wire       in_clk,

    // EAST
    output wire [7:0] out_symbol,
    output wire       out_seg_sync,
    output wire       out_field_sync,
    output wire       out_valid,
    output wire       out_clk,

    // NORTH
    input  wire       clk,
    input  wire       rst_n,
    output wire       lock,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,

    // SOUTH
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    // CORE SIDE OF THE PADS
    wire [9:0] core_in_sample;
    wire       core_in_valid;
    wire       core_in_clk;
    wire [7:0] core_out_symbol;
    wire       core_out_seg_sync;
    wire       core_out_field_sync;
    wire       core_out_valid;
    wire       core_out_clk;
    wire       core_clk;
    wire       core_rst_n;
    wire       core_lock;
    wire       core_spi_sclk;
    wire       core_spi_cs_n;
    wire       core_spi_mosi;
    wire       core_spi_miso;
    wire       core_scan_en;
    wire       core_test_mode;
    wire [3:0] core_scan_in;
    wire [3:0] core_scan_out;

    // WEST PADS
    sg13g2_IOPadIn pad_in_sample_0 (
        .pad (in_sample[0]),
        .p2c (core_in_sample[0])
    );

    sg13g2_IOPadIn pad_in_sample_1 (
        .pad (in_sample[1]),
        .p2c (core_in_sample[1])
    );

    sg13g2_IOPadIn pad_in_sample_2 (
        .pad (in_sample[2]),
        .p2c (core_in_sample[2])
    );

    sg13g2_IOPadIn pad_in_sample_3 (
        .pad (in_sample[3]),
        .p2c (core_in_sample[3])
    );

    sg13g2_IOPadIn pad_in_sample_4 (
        .pad (in_sample[4]),
        .p2c (core_in_sample[4])
    );

    sg13g2_IOPadIn pad_in_sample_5 (
        .pad (in_sample[5]),
        .p2c (core_in_sample[5])
    );

    sg13g2_IOPadIn pad_in_sample_6 (
        .pad (in_sample[6]),
        .p2c (core_in_sample[6])
    );

    sg13g2_IOPadIn pad_in_sample_7 (
        .pad (in_sample[7]),
        .p2c (core_in_sample[7])
    );

    sg13g2_IOPadIn pad_in_sample_8 (
        .pad (in_sample[8]),
        .p2c (core_in_sample[8])
    );

    sg13g2_IOPadIn pad_in_sample_9 (
        .pad (in_sample[9]),
        .p2c (core_in_sample[9])
    );

    sg13g2_IOPadIn pad_in_valid (
        .pad (in_valid),
        .p2c (core_in_valid)
    );

    sg13g2_IOPadIn pad_in_clk (
        .pad (in_clk),
        .p2c (core_in_clk)
    );

    (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();

    // EAST PADS
    sg13g2_IOPadOut16mA pad_out_symbol_0 (
        .pad (out_symbol[0]),
        .c2p (core_out_symbol[0])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_1 (
        .pad (out_symbol[1]),
        .c2p (core_out_symbol[1])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_2 (
        .pad (out_symbol[2]),
        .c2p (core_out_symbol[2])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_3 (
        .pad (out_symbol[3]),
        .c2p (core_out_symbol[3])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_4 (
        .pad (out_symbol[4]),
        .c2p (core_out_symbol[4])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_5 (
        .pad (out_symbol[5]),
        .c2p (core_out_symbol[5])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_6 (
        .pad (out_symbol[6]),
        .c2p (core_out_symbol[6])
    );

    sg13g2_IOPadOut16mA pad_out_symbol_7 (
        .pad (out_symbol[7]),
        .c2p (core_out_symbol[7])
    );

    sg13g2_IOPadOut16mA pad_out_seg_sync (
        .pad (out_seg_sync),
        .c2p (core_out_seg_sync)
    );

    sg13g2_IOPadOut16mA pad_out_field_sync (
        .pad (out_field_sync),
        .c2p (core_out_field_sync)
    );

    sg13g2_IOPadOut16mA pad_out_valid (
        .pad (out_valid),
        .c2p (core_out_valid)
    );

    sg13g2_IOPadOut16mA pad_out_clk (
        .pad (out_clk),
        .c2p (core_out_clk)
    );

    (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();

    // NORTH PADS
    sg13g2_IOPadIn pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadOut16mA pad_lock (
        .pad (lock),
        .c2p (core_lock)
    );

    sg13g2_IOPadIn pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (core_spi_sclk)
    );

    sg13g2_IOPadIn pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadOut16mA pad_spi_miso (
        .pad (spi_miso),
        .c2p (core_spi_miso)
    );

    (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n1 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n1 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n2 ();

    // SOUTH PADS
    sg13g2_IOPadIn pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn pad_scan_in_0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    sg13g2_IOPadIn pad_scan_in_1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    sg13g2_IOPadIn pad_scan_in_2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    sg13g2_IOPadIn pad_scan_in_3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    sg13g2_IOPadOut16mA pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut16mA pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut16mA pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut16mA pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();

    // CORE
    eq_core #(
        .DFE_LANES (DFE_LANES)
    ) u_core (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .in_clk         (core_in_clk),
        .in_sample      (core_in_sample),
        .in_valid       (core_in_valid),
        .out_clk        (core_out_clk),
        .out_symbol     (core_out_symbol),
        .out_seg_sync   (core_out_seg_sync),
        .out_field_sync (core_out_field_sync),
        .out_valid      (core_out_valid),
        .lock           (core_lock),
        .spi_sclk       (core_spi_sclk),
        .spi_cs_n       (core_spi_cs_n),
        .spi_mosi       (core_spi_mosi),
        .spi_miso       (core_spi_miso),
        .scan_en        (core_scan_en),
        .test_mode      (core_test_mode),
        .scan_in        (core_scan_in),
        .scan_out       (core_scan_out)
    );

endmodule
