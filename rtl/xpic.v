// XPIC top level

module xpic #(
    parameter CHIP_LANES = 1
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [40*CHIP_LANES-1:0] s_axis_tdata,
    input  wire                     s_axis_tvalid,
    input  wire [4:0]               s_axis_tuser,
    output wire                     s_axis_tready,

    output wire [48*CHIP_LANES-1:0] m_axis_tdata,
    output wire [6*CHIP_LANES-1:0]  m_axis_tkeep,
    output wire [1:0]               m_axis_tuser,
    output wire                     m_axis_tvalid,
    input  wire                     m_axis_tready,

    input  wire                     cr_valid,
    input  wire [15:0]              cr_frame_phase,
    input  wire [15:0]              cr_doppler_phase,

    input  wire                     apb_pclk,
    input  wire                     apb_presetn,
    input  wire [11:0]              apb_paddr,
    input  wire                     apb_psel,
    input  wire                     apb_penable,
    input  wire                     apb_pwrite,
    input  wire [31:0]              apb_pwdata,
    output wire [31:0]              apb_prdata,
    output wire                     apb_pready,
    output wire                     apb_pslverr,

    input  wire                     scan_en,
    input  wire                     scan_mode,
    input  wire [7:0]               scan_in,
    output wire [7:0]               scan_out
);

    localparam L = CHIP_LANES;

    // Resets
    wire core_port_rst_n;
    wire core_rst_n;
    wire apb_port_rst_n;
    wire apb_rst_n;

    xpic_reset_sync #(.HOLD_CYCLES(8)) u_core_reset (
        .clk        (clk),
        .rst_pin_n  (rst_n),
        .scan_mode  (scan_mode),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_n)
    );

    xpic_reset_sync #(.HOLD_CYCLES(2)) u_apb_reset (
        .clk        (apb_pclk),
        .rst_pin_n  (apb_presetn),
        .scan_mode  (scan_mode),
        .port_rst_n (apb_port_rst_n),
        .rst_n      (apb_rst_n)
    );

    // Scan outputs are driven once the chains are stitched
    assign scan_out = 8'b0;

    // Input stage
    wire            advance;
    wire            beat_valid;
    wire [40*L-1:0] beat_data;
    wire [4:0]      beat_user;

    xpic_input #(.CHIP_LANES(L)) u_input (
        .clk           (clk),
        .port_rst_n    (core_port_rst_n),
        .rst_n         (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tready (s_axis_tready),
        .advance       (advance),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_user     (beat_user)
    );

    // Configuration copy in the core
    wire        cfg_valid;
    wire        cfg_enable;
    wire [3:0]  cfg_code;
    wire [5:0]  cfg_min_slots;
    wire [31:0] cfg_floor;

    // Despreader
    wire            frame_enable;
    wire [5:0]      frame_min_slots;
    wire [31:0]     frame_floor;
    wire            tap_valid;
    wire [40*L-1:0] tap_data;
    wire            tap_sof;
    wire [1:0]      tap_variant;
    wire            tap_enable;
    wire            tap_first_enabled;
    wire            sym_valid;
    wire [L-1:0]    sym_lane_valid;
    wire [52*L-1:0] sym_x;
    wire            sym_sof;
    wire            sym_header;
    wire            sym_sof_load;
    wire            sym_sof_enable;

    xpic_despreader #(.CHIP_LANES(L)) u_despreader (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .advance           (advance),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_user         (beat_user),
        .cfg_valid         (cfg_valid),
        .cfg_enable        (cfg_enable),
        .cfg_code          (cfg_code),
        .cfg_min_slots     (cfg_min_slots),
        .cfg_floor         (cfg_floor),
        .frame_enable      (frame_enable),
        .frame_min_slots   (frame_min_slots),
        .frame_floor       (frame_floor),
        .tap_valid         (tap_valid),
        .tap_data          (tap_data),
        .tap_sof           (tap_sof),
        .tap_variant       (tap_variant),
        .tap_enable        (tap_enable),
        .tap_first_enabled (tap_first_enabled),
        .sym_valid         (sym_valid),
        .sym_lane_valid    (sym_lane_valid),
        .sym_x             (sym_x),
        .sym_sof           (sym_sof),
        .sym_header        (sym_header),
        .sym_sof_load      (sym_sof_load),
        .sym_sof_enable    (sym_sof_enable)
    );

    // Header correlator bank and pilot stores
    wire         pilot0_men;
    wire         pilot0_wen;
    wire         pilot0_ren;
    wire [8:0]   pilot0_addr;
    wire [15:0]  pilot0_din;
    wire [15:0]  pilot0_dout;
    wire         pilot1_men;
    wire         pilot1_wen;
    wire         pilot1_ren;
    wire [8:0]   pilot1_addr;
    wire [15:0]  pilot1_din;
    wire [15:0]  pilot1_dout;
    wire         pa_req;
    wire         pa_write;
    wire [8:0]   pa_addr;
    wire [31:0]  pa_wdata;
    wire         pa_done;
    wire [31:0]  pa_rdata;
    wire         pilot_written;
    wire         seg_wr_valid;
    wire [8:0]   seg_wr_addr;
    wire [127:0] seg_wr_data;
    wire         header_start;
    wire [4:0]   header_slot;
    wire         header_done;

    xpic_correlator #(.CHIP_LANES(L)) u_correlator (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .tap_valid         (tap_valid),
        .tap_data          (tap_data),
        .tap_sof           (tap_sof),
        .tap_variant       (tap_variant),
        .tap_enable        (tap_enable),
        .tap_first_enabled (tap_first_enabled),
        .pilot0_men        (pilot0_men),
        .pilot0_wen        (pilot0_wen),
        .pilot0_ren        (pilot0_ren),
        .pilot0_addr       (pilot0_addr),
        .pilot0_din        (pilot0_din),
        .pilot0_dout       (pilot0_dout),
        .pilot1_men        (pilot1_men),
        .pilot1_wen        (pilot1_wen),
        .pilot1_ren        (pilot1_ren),
        .pilot1_addr       (pilot1_addr),
        .pilot1_din        (pilot1_din),
        .pilot1_dout       (pilot1_dout),
        .pa_req            (pa_req),
        .pa_write          (pa_write),
        .pa_addr           (pa_addr),
        .pa_wdata          (pa_wdata),
        .pa_done           (pa_done),
        .pa_rdata          (pa_rdata),
        .pilot_written     (pilot_written),
        .seg_wr_valid      (seg_wr_valid),
        .seg_wr_addr       (seg_wr_addr),
        .seg_wr_data       (seg_wr_data),
        .header_start      (header_start),
        .header_slot       (header_slot),
        .header_done       (header_done)
    );

    xpic_sram_512x16 u_pilot0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (pilot0_men),
        .wen       (pilot0_wen),
        .ren       (pilot0_ren),
        .addr      (pilot0_addr),
        .din       (pilot0_din),
        .dout      (pilot0_dout)
    );

    xpic_sram_512x16 u_pilot1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (pilot1_men),
        .wen       (pilot1_wen),
        .ren       (pilot1_ren),
        .addr      (pilot1_addr),
        .din       (pilot1_din),
        .dout      (pilot1_dout)
    );

    // Coherent averager and segment stores
    wire [3:0]   seg_men;
    wire [3:0]   seg_wen;
    wire [3:0]   seg_ren;
    wire [35:0]  seg_addr;
    wire [127:0] seg_din;
    wire [127:0] seg_dout;
    wire         pass_done;
    wire [5:0]   pass_slots;
    wire [215:0] pass_h;
    wire [31:0]  slot_mask;
    wire [15:0]  abandoned;
    wire         counter_clear;

    xpic_averager u_averager (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .tap_valid         (tap_valid),
        .tap_sof           (tap_sof),
        .tap_enable        (tap_enable),
        .tap_first_enabled (tap_first_enabled),
        .header_start      (header_start),
        .header_slot       (header_slot),
        .header_done       (header_done),
        .seg_wr_valid      (seg_wr_valid),
        .seg_wr_addr       (seg_wr_addr),
        .seg_wr_data       (seg_wr_data),
        .pilot_written     (pilot_written),
        .cr_valid          (cr_valid),
        .cr_frame_phase    (cr_frame_phase),
        .cr_doppler_phase  (cr_doppler_phase),
        .seg_men           (seg_men),
        .seg_wen           (seg_wen),
        .seg_ren           (seg_ren),
        .seg_addr          (seg_addr),
        .seg_din           (seg_din),
        .seg_dout          (seg_dout),
        .pass_done         (pass_done),
        .pass_slots        (pass_slots),
        .pass_h            (pass_h),
        .slot_mask         (slot_mask),
        .abandoned         (abandoned),
        .counter_clear     (counter_clear)
    );

    genvar store;
    generate
        for (store = 0; store < 4; store = store + 1) begin : g_segment
            xpic_sram_512x32 u_segment (
                .clk       (clk),
                .scan_mode (scan_mode),
                .men       (seg_men[store]),
                .wen       (seg_wen[store]),
                .ren       (seg_ren[store]),
                .addr      (seg_addr[9*store+8:9*store]),
                .din       (seg_din[32*store+31:32*store]),
                .dout      (seg_dout[32*store+31:32*store])
            );
        end
    endgenerate

    // Matrix estimator and coefficients in use
    wire [31:0] w0;
    wire [31:0] w1;
    wire [15:0] solves;
    wire [15:0] skips;

    xpic_estimator u_estimator (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pass_done      (pass_done),
        .pass_slots     (pass_slots),
        .pass_h         (pass_h),
        .min_slots      (frame_min_slots),
        .floor          (frame_floor),
        .cancel         (pilot_written),
        .sym_sof_load   (sym_sof_load),
        .sym_sof_enable (sym_sof_enable),
        .counter_clear  (counter_clear),
        .w0             (w0),
        .w1             (w1),
        .solves         (solves),
        .skips          (skips)
    );

    // Canceller lanes
    wire [L-1:0]    lane_valid;
    wire [48*L-1:0] lane_y;
    wire [2*L-1:0]  lane_user;

    genvar lane;
    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_lane
            xpic_canceller_lane u_lane (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .scan_en   (scan_en),
                .advance   (advance),
                .in_valid  (sym_lane_valid[lane]),
                .in_user   ({sym_header, sym_sof}),
                .in_x      (sym_x[52*lane+51:52*lane]),
                .w0        (w0),
                .w1        (w1),
                .out_valid (lane_valid[lane]),
                .out_user  (lane_user[2*lane+1:2*lane]),
                .out_y     (lane_y[48*lane+47:48*lane])
            );
        end
    endgenerate

    // Output stage
    xpic_output #(.CHIP_LANES(L)) u_output (
        .clk           (clk),
        .port_rst_n    (core_port_rst_n),
        .rst_n         (core_rst_n),
        .in_valid      (lane_valid[0]),
        .in_keep       (lane_valid),
        .in_user       (lane_user[1:0]),
        .in_data       (lane_y),
        .advance       (advance),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // APB register file and crossings
    xpic_apb_regs u_apb_regs (
        .apb_pclk       (apb_pclk),
        .apb_port_rst_n (apb_port_rst_n),
        .apb_rst_n      (apb_rst_n),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cfg_valid      (cfg_valid),
        .cfg_enable     (cfg_enable),
        .cfg_code       (cfg_code),
        .cfg_min_slots  (cfg_min_slots),
        .cfg_floor      (cfg_floor),
        .pa_req         (pa_req),
        .pa_write       (pa_write),
        .pa_addr        (pa_addr),
        .pa_wdata       (pa_wdata),
        .pa_done        (pa_done),
        .pa_rdata       (pa_rdata),
        .slot_mask      (slot_mask),
        .solves         (solves),
        .skips          (skips),
        .abandoned      (abandoned),
        .w0             (w0),
        .w1             (w1),
        .counter_clear  (counter_clear)
    );

endmodule
