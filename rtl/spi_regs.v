// SPI register port: mode 0 frame logic on the SPI clock and the register file on clk.
module spi_regs #(
    parameter DFE_LANES = 12
) (
    input  wire        spi_clk,
    input  wire        spi_rst_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // CONTROL FIELDS
    output reg         soft_reset,
    output reg         adapt,
    output reg         dd_enable,
    output reg         auto_relocate,
    output reg  [3:0]  mu_ffe,
    output reg  [3:0]  mu_dfe,
    output reg  [5:0]  ffe_lanes,
    output wire [21:0] dfe_lanes,
    output reg  [15:0] sync_threshold,
    output reg  [15:0] field_threshold,
    output reg  [3:0]  reloc_margin,
    output reg  [15:0] conv_threshold,

    // REQUESTS
    output reg         reloc_request,
    output reg  [9:0]  reloc_request_lag,
    output reg         bist_start,
    output reg         profile_read_request,
    output reg  [8:0]  profile_read_address,
    input  wire [15:0] profile_read_data,
    input  wire        profile_read_ready,

    // STATUS
    input  wire        seg_lock,
    input  wire        field_seen,
    input  wire        aligned,
    input  wire        pre_echo,
    input  wire        reloc_busy,
    input  wire        reloc_refused,
    input  wire        reloc_restored,
    input  wire        reloc_done,
    input  wire        profile_busy,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [7:0]  bist_pass,
    input  wire [10:0] read_delay,
    input  wire [9:0]  peak_lag,
    input  wire [15:0] peak_magnitude,
    input  wire [15:0] main_magnitude,
    input  wire [15:0] segment_error
);

    // Gates are open in reset, so that the registers behind them reset on a running clock.
    wire gate_force;

    assign gate_force = test_mode | ~rst_n;

    wire spi_gate_force;

    assign spi_gate_force = test_mode | ~spi_rst_n;

    // REGISTER MAP
    localparam [6:0] ADDR_ID              = 7'h00;
    localparam [6:0] ADDR_CONTROL         = 7'h01;
    localparam [6:0] ADDR_STEP            = 7'h02;
    localparam [6:0] ADDR_FFE_LANES       = 7'h03;
    localparam [6:0] ADDR_DFE_LANES_LO    = 7'h04;
    localparam [6:0] ADDR_DFE_LANES_HI    = 7'h05;
    localparam [6:0] ADDR_SYNC_THRESHOLD  = 7'h06;
    localparam [6:0] ADDR_FIELD_THRESHOLD = 7'h07;
    localparam [6:0] ADDR_RELOC_MARGIN    = 7'h08;
    localparam [6:0] ADDR_CONV_THRESHOLD  = 7'h09;
    localparam [6:0] ADDR_RELOC_REQUEST   = 7'h0A;
    localparam [6:0] ADDR_READ_DELAY      = 7'h0B;
    localparam [6:0] ADDR_STATUS          = 7'h0C;
    localparam [6:0] ADDR_PEAK_LAG        = 7'h0D;
    localparam [6:0] ADDR_PEAK_MAGNITUDE  = 7'h0E;
    localparam [6:0] ADDR_MAIN_MAGNITUDE  = 7'h0F;
    localparam [6:0] ADDR_SEGMENT_ERROR   = 7'h10;
    localparam [6:0] ADDR_PROFILE_ADDRESS = 7'h11;
    localparam [6:0] ADDR_PROFILE_DATA    = 7'h12;
    localparam [6:0] ADDR_BIST_CONTROL    = 7'h13;
    localparam [6:0] ADDR_BIST_RESULT     = 7'h14;

    localparam [15:0] CHIP_ID = 16'h4B45;

    // SPI BIT COUNTER
    reg [5:0] bit_count;    // rising edges seen in this frame, stops at 32

    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            bit_count <= 6'd0;
        end else begin
            bit_count <= bit_count + {5'd0, ~bit_count[5]};
        end
    end

    // FRAME HEADER
    // The header and data registers have no reset, so that spi_cs_n rising
    // right after a hand-over cannot clear them before the clk side reads them.
    wire       header_clk;
    wire       header_shift;
    reg  [7:0] frame_header;    // read flag and address

    assign header_shift = (bit_count[5:3] == 3'd0);

    clock_gate u_header_gate (
        .clk         (spi_clk),
        .enable      (header_shift),
        .test_enable (spi_gate_force),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        frame_header <= {frame_header[6:0], spi_mosi};
    end

    // WRITE DATA
    wire        data_clk;
    wire        data_shift;
    reg  [15:0] frame_data;

    assign data_shift = bit_count[4] & ~frame_header[7];

    clock_gate u_data_gate (
        .clk         (spi_clk),
        .enable      (data_shift),
        .test_enable (spi_gate_force),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        frame_data <= {frame_data[14:0], spi_mosi};
    end

    // HAND-OVER TOGGLE
    // The toggle is reset with the register file and not by spi_cs_n, so a
    // hand-over survives the end of its frame. Its reset is released a few
    // clk cycles after rst_n rises, long before the eighth SPI edge can flip it.
    wire read_handover;
    wire write_handover;
    reg  request_toggle;

    assign read_handover  = (bit_count == 6'd7) & frame_header[6];
    assign write_handover = (bit_count == 6'd31) & ~frame_header[7];

    always @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
        end else if (read_handover | write_handover) begin
            request_toggle <= ~request_toggle;
        end
    end

    // READ DATA OUT
    reg  [15:0] read_hold;
    wire        data_phase;

    assign data_phase = frame_header[7] & bit_count[4];

    // MISO launches on the falling SPI edge in use. In test mode it launches on the rising edge of clk instead,
    // because half a shift period behind the clock tree leaves too little of the tester's output budget.
    wire spi_clk_inverted;
    wire miso_clk;

    assign spi_clk_inverted = ~spi_clk;

    clock_mux u_miso_clk_mux (
        .clk_function (spi_clk_inverted),
        .clk_test     (spi_clk),
        .select_test  (test_mode),
        .clk_out      (miso_clk)
    );

    // read_hold crosses from clk unsynchronized, because the handshake loads it over 1 us before bit 15 and then holds it.
    always @(posedge miso_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= data_phase & read_hold[~bit_count[3:0]];
        end
    end

    // REQUEST SYNCHRONIZER
    wire request_level;
    reg  request_seen;
    wire request;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_level)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_level;
        end
    end

    assign request = request_level ^ request_seen;

    // UNIT GATE
    wire unit_enable;
    wire unit_clk;

    assign unit_enable = request | reloc_request | bist_start | profile_read_request | profile_read_ready;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (gate_force),
        .gated_clk   (unit_clk)
    );

    // ADDRESS DECODE
    wire [6:0] address;
    wire       read_request;
    wire       write_request;

    assign address       = frame_header[6:0];
    assign read_request  = request & frame_header[7];
    assign write_request = request & ~frame_header[7];

    wire write_control;
    wire write_step;
    wire write_ffe_lanes;
    wire write_dfe_lanes_lo;
    wire write_sync_threshold;
    wire write_field_threshold;
    wire write_reloc_margin;
    wire write_conv_threshold;
    wire write_reloc_request;
    wire write_profile_address;
    wire write_bist_control;

    assign write_control         = write_request & (address == ADDR_CONTROL);
    assign write_step            = write_request & (address == ADDR_STEP);
    assign write_ffe_lanes       = write_request & (address == ADDR_FFE_LANES);
    assign write_dfe_lanes_lo    = write_request & (address == ADDR_DFE_LANES_LO);
    assign write_sync_threshold  = write_request & (address == ADDR_SYNC_THRESHOLD);
    assign write_field_threshold = write_request & (address == ADDR_FIELD_THRESHOLD);
    assign write_reloc_margin    = write_request & (address == ADDR_RELOC_MARGIN);
    assign write_conv_threshold  = write_request & (address == ADDR_CONV_THRESHOLD);
    assign write_reloc_request   = write_request & (address == ADDR_RELOC_REQUEST);
    assign write_profile_address = write_request & (address == ADDR_PROFILE_ADDRESS);
    assign write_bist_control    = write_request & (address == ADDR_BIST_CONTROL);

    // STROBES
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            reloc_request        <= 1'b0;
            bist_start           <= 1'b0;
            profile_read_request <= 1'b0;
        end else begin
            reloc_request        <= write_reloc_request;
            bist_start           <= write_bist_control & frame_data[0];
            profile_read_request <= read_request & (address == ADDR_PROFILE_DATA);
        end
    end

    // CONTROL
    wire control_clk;

    clock_gate u_control_gate (
        .clk         (unit_clk),
        .enable      (write_control),
        .test_enable (gate_force),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset    <= 1'b0;
            adapt         <= 1'b1;
            dd_enable     <= 1'b1;
            auto_relocate <= 1'b1;
        end else begin
            soft_reset    <= frame_data[0];
            adapt         <= frame_data[1];
            dd_enable     <= frame_data[2];
            auto_relocate <= frame_data[3];
        end
    end

    // STEP
    wire step_clk;

    clock_gate u_step_gate (
        .clk         (unit_clk),
        .enable      (write_step),
        .test_enable (gate_force),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_ffe <= 4'hD;
            mu_dfe <= 4'hD;
        end else begin
            mu_ffe <= frame_data[3:0];
            mu_dfe <= frame_data[7:4];
        end
    end

    // FFE LANE ENABLES
    wire ffe_lanes_clk;

    clock_gate u_ffe_lanes_gate (
        .clk         (unit_clk),
        .enable      (write_ffe_lanes),
        .test_enable (gate_force),
        .gated_clk   (ffe_lanes_clk)
    );

    always @(posedge ffe_lanes_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_lanes <= 6'h3F;
        end else begin
            ffe_lanes <= frame_data[5:0];
        end
    end

    // DFE LANE ENABLES
    // Only lanes that are built have a register; the others read 0.
    localparam LOW_LANES = (DFE_LANES > 16) ? 16 : DFE_LANES;

    wire                 dfe_lanes_lo_clk;
    reg  [LOW_LANES-1:0] dfe_lanes_lo;

    clock_gate u_dfe_lanes_lo_gate (
        .clk         (unit_clk),
        .enable      (write_dfe_lanes_lo),
        .test_enable (gate_force),
        .gated_clk   (dfe_lanes_lo_clk)
    );

    always @(posedge dfe_lanes_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
            dfe_lanes_lo <= {LOW_LANES{1'b1}};
        end else begin
            dfe_lanes_lo <= frame_data[LOW_LANES-1:0];
        end
    end

    assign dfe_lanes[LOW_LANES-1:0] = dfe_lanes_lo;

    generate
        if (DFE_LANES > 16) begin : g_dfe_high
            wire                  write_dfe_lanes_hi;
            wire                  dfe_lanes_hi_clk;
            reg  [DFE_LANES-17:0] dfe_lanes_hi;

            assign write_dfe_lanes_hi = write_request & (address == ADDR_DFE_LANES_HI);

            clock_gate u_dfe_lanes_hi_gate (
                .clk         (unit_clk),
                .enable      (write_dfe_lanes_hi),
                .test_enable (gate_force),
                .gated_clk   (dfe_lanes_hi_clk)
            );

            always @(posedge dfe_lanes_hi_clk or negedge rst_n) begin
                if (!rst_n) begin
                    dfe_lanes_hi <= {(DFE_LANES-16){1'b1}};
                end else begin
                    dfe_lanes_hi <= frame_data[DFE_LANES-17:0];
                end
            end

            assign dfe_lanes[DFE_LANES-1:16] = dfe_lanes_hi;
        end

        if (DFE_LANES < 22) begin : g_dfe_absent
            assign dfe_lanes[21:DFE_LANES] = {(22-DFE_LANES){1'b0}};
        end
    endgenerate

    // SYNC THRESHOLD
    wire sync_threshold_clk;

    clock_gate u_sync_threshold_gate (
        .clk         (unit_clk),
        .enable      (write_sync_threshold),
        .test_enable (gate_force),
        .gated_clk   (sync_threshold_clk)
    );

    always @(posedge sync_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_threshold <= 16'h0480;
        end else begin
            sync_threshold <= frame_data;
        end
    end

    // FIELD THRESHOLD
    wire field_threshold_clk;

    clock_gate u_field_threshold_gate (
        .clk         (unit_clk),
        .enable      (write_field_threshold),
        .test_enable (gate_force),
        .gated_clk   (field_threshold_clk)
    );

    always @(posedge field_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_threshold <= 16'h0fa0;
        end else begin
            field_threshold <= frame_data;
        end
    end

    // RELOCATION MARGIN
    wire reloc_margin_clk;

    clock_gate u_reloc_margin_gate (
        .clk         (unit_clk),
        .enable      (write_reloc_margin),
        .test_enable (gate_force),
        .gated_clk   (reloc_margin_clk)
    );

    always @(posedge reloc_margin_clk or negedge rst_n) begin
        if (!rst_n) begin
            reloc_margin <= 4'h2;
        end else begin
            reloc_margin <= frame_data[3:0];
        end
    end

    // CONVERGENCE THRESHOLD
    wire conv_threshold_clk;

    clock_gate u_conv_threshold_gate (
        .clk         (unit_clk),
        .enable      (write_conv_threshold),
        .test_enable (gate_force),
        .gated_clk   (conv_threshold_clk)
    );

    always @(posedge conv_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            conv_threshold <= 16'h0100;
        end else begin
            conv_threshold <= frame_data;
        end
    end

    // RELOCATION REQUEST LAG
    wire reloc_lag_clk;

    clock_gate u_reloc_lag_gate (
        .clk         (unit_clk),
        .enable      (write_reloc_request),
        .test_enable (gate_force),
        .gated_clk   (reloc_lag_clk)
    );

    always @(posedge reloc_lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            reloc_request_lag <= 10'd0;
        end else begin
            reloc_request_lag <= frame_data[9:0];
        end
    end

    // PROFILE ADDRESS
    wire profile_address_clk;

    clock_gate u_profile_address_gate (
        .clk         (unit_clk),
        .enable      (write_profile_address),
        .test_enable (gate_force),
        .gated_clk   (profile_address_clk)
    );

    always @(posedge profile_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_read_address <= 9'd0;
        end else begin
            profile_read_address <= frame_data[8:0];
        end
    end

    // READ MULTIPLEXER
    // PROFILE_DATA reads 0 here: the hold register is cleared with the macro
    // request and loaded when the data comes back, so a request lost to a
    // datapath reset returns 0.
    reg [15:0] read_value;

    always @(*) begin
        case (address)
            ADDR_ID:              read_value = CHIP_ID;
            ADDR_CONTROL:         read_value = {12'd0, auto_relocate, dd_enable, adapt, soft_reset};
            ADDR_STEP:            read_value = {8'd0, mu_dfe, mu_ffe};
            ADDR_FFE_LANES:       read_value = {10'd0, ffe_lanes};
            ADDR_DFE_LANES_LO:    read_value = dfe_lanes[15:0];
            ADDR_DFE_LANES_HI:    read_value = {10'd0, dfe_lanes[21:16]};
            ADDR_SYNC_THRESHOLD:  read_value = sync_threshold;
            ADDR_FIELD_THRESHOLD: read_value = field_threshold;
            ADDR_RELOC_MARGIN:    read_value = {12'd0, reloc_margin};
            ADDR_CONV_THRESHOLD:  read_value = conv_threshold;
            ADDR_READ_DELAY:      read_value = {5'd0, read_delay};
            ADDR_STATUS:          read_value = {4'd0, &bist_pass, bist_done, bist_busy, profile_busy,
                                                reloc_done, reloc_restored, reloc_refused, reloc_busy,
                                                pre_echo, aligned, field_seen, seg_lock};
            ADDR_PEAK_LAG:        read_value = {6'd0, peak_lag};
            ADDR_PEAK_MAGNITUDE:  read_value = peak_magnitude;
            ADDR_MAIN_MAGNITUDE:  read_value = main_magnitude;
            ADDR_SEGMENT_ERROR:   read_value = segment_error;
            ADDR_PROFILE_ADDRESS: read_value = {7'd0, profile_read_address};
            ADDR_BIST_CONTROL:    read_value = {6'd0, bist_done, bist_busy, 8'd0};
            ADDR_BIST_RESULT:     read_value = {8'd0, bist_pass};
            default:              read_value = 16'd0;
        endcase
    end

    // READ HOLD
    wire read_load;
    wire read_clk;

    assign read_load = read_request | profile_read_ready;

    clock_gate u_read_gate (
        .clk         (unit_clk),
        .enable      (read_load),
        .test_enable (gate_force),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hold <= 16'd0;
        end else if (profile_read_ready) begin
            read_hold <= profile_read_data;
        end else begin
            read_hold <= read_value;
        end
    end

endmodule
