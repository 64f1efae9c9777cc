// Header correlator bank

module xpic_correlator #(
    parameter CHIP_LANES = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     tap_valid,
    input  wire [40*CHIP_LANES-1:0] tap_data,
    input  wire                     tap_sof,
    input  wire [1:0]               tap_variant,
    input  wire                     tap_enable,
    input  wire                     tap_first_enabled,

    output reg                      pilot0_men,
    output reg                      pilot0_wen,
    output reg                      pilot0_ren,
    output reg  [8:0]               pilot0_addr,
    output reg  [15:0]              pilot0_din,
    input  wire [15:0]              pilot0_dout,
    output reg                      pilot1_men,
    output reg                      pilot1_wen,
    output reg                      pilot1_ren,
    output reg  [8:0]               pilot1_addr,
    output reg  [15:0]              pilot1_din,
    input  wire [15:0]              pilot1_dout,

    input  wire                     pa_req,
    input  wire                     pa_write,
    input  wire [8:0]               pa_addr,
    input  wire [31:0]              pa_wdata,
    output wire                     pa_done,
    output wire [31:0]              pa_rdata,
    output reg                      pilot_written,

    output reg                      seg_wr_valid,
    output wire [8:0]               seg_wr_addr,
    output wire [127:0]             seg_wr_data,
    output reg                      header_start,
    output reg  [4:0]               header_slot,
    output reg                      header_done
);

    localparam L          = CHIP_LANES;
    localparam WIDTH      = 40 * L;
    localparam BEAT_BITS  = (L == 2) ? 9 : 10;
    localparam WORD_BITS  = (L == 2) ? 2 : 3;
    localparam SEG_BITS   = BEAT_BITS - 4;
    localparam [2:0] STEP = (L == 2) ? 3'd2 : 3'd1;

    // Track the header at the tap
    reg                 header_active;
    reg [BEAT_BITS-1:0] tap_count;

    wire                 frame_start = tap_valid & tap_sof;
    wire [BEAT_BITS-1:0] tap_beat    = tap_sof ? {BEAT_BITS{1'b0}} : tap_count;
    wire                 tap_header  = tap_valid & (tap_sof ? tap_enable : header_active);
    wire                 word_read   = tap_header & (tap_beat[WORD_BITS-1:0] == 0);
    wire [8:0]           word_addr   = {tap_variant, tap_beat[BEAT_BITS-1:WORD_BITS]};

    always @(posedge clk) begin
        if (!rst_n) begin
            header_active <= 1'b0;
        end else if (tap_valid) begin
            header_active <= tap_sof ? tap_enable : header_active & ~&tap_count;
        end
    end

    always @(posedge clk) begin
        if (tap_valid) begin
            tap_count <= tap_beat + 1'b1;
        end
    end

    // Assign the frame slot
    always @(posedge clk) begin
        if (!rst_n) begin
            header_start <= 1'b0;
            header_slot  <= 5'd0;
        end else begin
            header_start <= frame_start & tap_enable;
            if (frame_start & tap_enable) begin
                header_slot <= tap_first_enabled ? 5'd0 : header_slot + 5'd1;
            end
        end
    end

    // Serve the core access in a cycle the correlator leaves free
    // The cycle after pa_done is also skipped, so a request dropped one cycle late is not served twice.
    reg [3:0] access_stage;

    wire access_issue = pa_req & ~|access_stage & ~word_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_stage  <= 4'd0;
            pilot_written <= 1'b0;
        end else begin
            access_stage  <= {access_stage[2:0], access_issue};
            pilot_written <= access_issue & pa_write;
        end
    end

    // Drive each store from its own flops
    always @(posedge clk) begin
        if (!rst_n) begin
            pilot0_men <= 1'b0;
            pilot1_men <= 1'b0;
        end else begin
            pilot0_men <= word_read | access_issue;
            pilot1_men <= word_read | access_issue;
        end
    end

    always @(posedge clk) begin
        pilot0_wen  <= access_issue & pa_write;
        pilot1_wen  <= access_issue & pa_write;
        pilot0_ren  <= word_read | (access_issue & ~pa_write);
        pilot1_ren  <= word_read | (access_issue & ~pa_write);
        pilot0_addr <= word_read ? word_addr : pa_addr;
        pilot1_addr <= word_read ? word_addr : pa_addr;
        pilot0_din  <= pa_wdata[15:0];
        pilot1_din  <= pa_wdata[31:16];
    end

    // Capture the read data at the macro pins
    reg [15:0] pilot0_read;
    reg [15:0] pilot1_read;

    always @(posedge clk) begin
        pilot0_read <= pilot0_dout;
        pilot1_read <= pilot1_dout;
    end

    // Answer the core access three cycles after issue
    assign pa_done  = access_stage[2] & pa_req;
    assign pa_rdata = {pilot1_read, pilot0_read};

    // Copy the pilot word before a core read can replace it
    reg  [2:0]  word_stage;
    reg  [15:0] pilot0_word;
    reg  [15:0] pilot1_word;
    wire        word_clk;

    always @(posedge clk) begin
        word_stage <= {word_stage[1:0], word_read};
    end

    xpic_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        pilot0_word <= pilot0_read;
        pilot1_word <= pilot1_read;
    end

    // Take the first beat of each word straight from the read register
    wire [15:0] pilot0_current = {pilot0_word[15:2*L],
                                  word_stage[2] ? pilot0_read[2*L-1:0] : pilot0_word[2*L-1:0]};
    wire [15:0] pilot1_current = {pilot1_word[15:2*L],
                                  word_stage[2] ? pilot1_read[2*L-1:0] : pilot1_word[2*L-1:0]};

    // Delay the chips by the pilot read latency
    // A start of frame drops the beats in flight, so a cut header writes nothing more.
    reg  [3:1]         delay_valid;
    wire [2:0]         delay_enable = {delay_valid[2:1], tap_header};
    wire [4*WIDTH-1:0] delay_chain;

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 3'd0;
        end else begin
            delay_valid <= {delay_valid[2:1] & {2{~frame_start}}, tap_header};
        end
    end

    assign delay_chain[WIDTH-1:0] = tap_data;

    genvar stage;
    generate
        for (stage = 0; stage < 3; stage = stage + 1) begin : g_delay
            wire             stage_clk;
            reg  [WIDTH-1:0] chips;

            xpic_clock_gate u_gate (
                .clk         (clk),
                .enable      (delay_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                chips <= delay_chain[stage*WIDTH +: WIDTH];
            end

            assign delay_chain[(stage+1)*WIDTH +: WIDTH] = chips;
        end
    endgenerate

    // Count the header beats at the accumulators
    reg  [BEAT_BITS-1:0] header_beat;
    wire [WIDTH-1:0]     chips        = delay_chain[3*WIDTH +: WIDTH];
    wire                 chips_valid  = delay_valid[3];
    wire                 segment_head = header_beat[SEG_BITS-1:0] == 0;
    wire                 segment_last = chips_valid & (&header_beat[SEG_BITS-1:0]);
    wire                 header_last  = segment_last & (&header_beat[BEAT_BITS-1:SEG_BITS]);

    always @(posedge clk) begin
        if (frame_start) begin
            header_beat <= {BEAT_BITS{1'b0}};
        end else if (chips_valid) begin
            header_beat <= header_beat + 1'b1;
        end
    end

    // Multiply each chip by the conjugate pilot
    // Both parts are +-(I + Q) or +-(I - Q), so each lane forms the two sums once per
    // polarization. A negation is an inversion here, and its +1 enters a later adder as a carry.
    wire [48*L-1:0] lane_real;
    wire [48*L-1:0] lane_imag;
    wire [4*L-1:0]  lane_real_carry;
    wire [4*L-1:0]  lane_imag_carry;

    genvar lane;
    genvar pol;
    genvar pilot;
    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_lane
            localparam [2:0] OFFSET = lane;

            wire [2:0] position = header_beat[2:0] * STEP + OFFSET;
            wire [1:0] sign0    = pilot0_current[{position, 1'b0} +: 2];
            wire [1:0] sign1    = pilot1_current[{position, 1'b0} +: 2];

            for (pol = 0; pol < 2; pol = pol + 1) begin : g_pol
                wire [9:0]  chip_i     = chips[40*lane + 20*pol +: 10];
                wire [9:0]  chip_q     = chips[40*lane + 20*pol + 10 +: 10];
                wire [11:0] wide_i     = {{2{chip_i[9]}}, chip_i};
                wire [11:0] wide_q     = {{2{chip_q[9]}}, chip_q};
                wire [11:0] sum        = wide_i + wide_q;
                wire [11:0] difference = wide_i - wide_q;

                for (pilot = 0; pilot < 2; pilot = pilot + 1) begin : g_pilot
                    localparam INDEX = 4*lane + 2*pol + pilot;

                    wire [1:0]  sign      = (pilot == 0) ? sign0 : sign1;
                    wire        swap      = sign[0] ^ sign[1];
                    wire [11:0] real_part = swap ? difference : sum;
                    wire [11:0] imag_part = swap ? sum : difference;

                    assign lane_real[12*INDEX +: 12] = real_part ^ {12{sign[0]}};
                    assign lane_imag[12*INDEX +: 12] = imag_part ^ {12{~sign[1]}};
                    assign lane_real_carry[INDEX]    = sign[0];
                    assign lane_imag_carry[INDEX]    = ~sign[1];
                end
            end
        end
    endgenerate

    // Accumulate each term over the segment
    // The accumulators start at 2, so bits 17:2 hold (sum + 2) >>> 2 at the segment end.
    // With |sum| <= 65,536 that value always fits 16 bits, and the saturation never acts.
    wire acc_clk;

    xpic_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (chips_valid),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    genvar term;
    generate
        for (term = 0; term < 4; term = term + 1) begin : g_acc
            wire [12:0] beat_real;
            wire [12:0] beat_imag;
            wire        carry_real;
            wire        carry_imag;
            reg  [17:0] acc_real;
            reg  [17:0] acc_imag;

            if (L == 2) begin : g_pair
                wire [11:0] real0 = lane_real[12*term +: 12];
                wire [11:0] real1 = lane_real[12*(4+term) +: 12];
                wire [11:0] imag0 = lane_imag[12*term +: 12];
                wire [11:0] imag1 = lane_imag[12*(4+term) +: 12];

                assign beat_real  = {real0[11], real0} + {real1[11], real1} + {12'd0, lane_real_carry[term]};
                assign beat_imag  = {imag0[11], imag0} + {imag1[11], imag1} + {12'd0, lane_imag_carry[term]};
                assign carry_real = lane_real_carry[4+term];
                assign carry_imag = lane_imag_carry[4+term];
            end else begin : g_single
                wire [11:0] real0 = lane_real[12*term +: 12];
                wire [11:0] imag0 = lane_imag[12*term +: 12];

                assign beat_real  = {real0[11], real0};
                assign beat_imag  = {imag0[11], imag0};
                assign carry_real = lane_real_carry[term];
                assign carry_imag = lane_imag_carry[term];
            end

            always @(posedge acc_clk) begin
                acc_real <= (segment_head ? 18'd2 : acc_real) + {{5{beat_real[12]}}, beat_real}
                            + {17'd0, carry_real};
                acc_imag <= (segment_head ? 18'd2 : acc_imag) + {{5{beat_imag[12]}}, beat_imag}
                            + {17'd0, carry_imag};
            end

            assign seg_wr_data[32*term +: 32] = {acc_imag[17:2], acc_real[17:2]};
        end
    endgenerate

    // Write each finished segment
    always @(posedge clk) begin
        if (!rst_n) begin
            seg_wr_valid <= 1'b0;
            header_done  <= 1'b0;
        end else begin
            seg_wr_valid <= segment_last & ~frame_start;
            header_done  <= header_last & ~frame_start;
        end
    end

    assign seg_wr_addr = {header_slot, header_beat[BEAT_BITS-1:SEG_BITS] - 4'd1};

endmodule
