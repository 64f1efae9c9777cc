// Despreader

module xpic_despreader #(
    parameter CHIP_LANES = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     advance,

    input  wire                     beat_valid,
    input  wire [40*CHIP_LANES-1:0] beat_data,
    input  wire [4:0]               beat_user,

    input  wire                     cfg_valid,
    input  wire                     cfg_enable,
    input  wire [3:0]               cfg_code,
    input  wire [5:0]               cfg_min_slots,
    input  wire [31:0]              cfg_floor,

    output reg                      frame_enable,
    output reg  [5:0]               frame_min_slots,
    output reg  [31:0]              frame_floor,

    output reg                      tap_valid,
    output wire [40*CHIP_LANES-1:0] tap_data,
    output reg                      tap_sof,
    output wire [1:0]               tap_variant,
    output wire                     tap_enable,
    output reg                      tap_first_enabled,

    output reg                      sym_valid,
    output wire [CHIP_LANES-1:0]    sym_lane_valid,
    output reg  [52*CHIP_LANES-1:0] sym_x,
    output reg                      sym_sof,
    output reg                      sym_header,
    output wire                     sym_sof_load,
    output wire                     sym_sof_enable
);

    localparam L = CHIP_LANES;

    // Header length in beats, as a power of 2
    localparam HEADER_BITS = L == 2 ? 9 : 10;

    // Delay the configuration copy by one cycle
    // A copy that changes in the cycle of a start of frame must not reach that frame.
    reg        copy_valid;
    reg        copy_enable;
    reg [3:0]  copy_code;
    reg [5:0]  copy_min_slots;
    reg [31:0] copy_floor;

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
        end else begin
            copy_valid <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        copy_enable    <= cfg_enable;
        copy_code      <= cfg_code;
        copy_min_slots <= cfg_min_slots;
        copy_floor     <= cfg_floor;
    end

    // Drop beats until a configured frame starts
    reg started;

    wire take        = beat_valid & advance;
    wire frame_start = take & beat_user[0] & copy_valid;
    wire keep        = frame_start | (take & started);

    // Latch the frame settings
    reg [3:0] frame_code;
    reg [1:0] frame_sf;
    reg [1:0] frame_variant;

    always @(posedge clk) begin
        if (!rst_n) begin
            started      <= 1'b0;
            frame_enable <= 1'b0;
        end else if (frame_start) begin
            started      <= 1'b1;
            frame_enable <= copy_enable;
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            frame_min_slots <= copy_min_slots;
            frame_floor     <= copy_floor;
            frame_code      <= copy_code;
            frame_sf        <= beat_user[4:3];
            frame_variant   <= beat_user[2:1];
        end
    end

    // Count beats from the start of frame
    reg [HEADER_BITS-1:0] beat_count;
    reg                   in_header;

    wire [HEADER_BITS-1:0] beat_index  = beat_user[0] ? {HEADER_BITS{1'b0}} : beat_count;
    wire                   beat_header = beat_user[0] | in_header;

    always @(posedge clk) begin
        if (keep) begin
            beat_count <= beat_index + 1'b1;
            in_header  <= beat_header & ~&beat_index;
        end
    end

    // Place the beat within its symbol
    // A start-of-frame beat takes the settings that load with it. Chip positions run modulo the spreading factor,
    // which the mask {S = 4, S > 1} gives.
    localparam [1:0] LAST_LANE = L == 2 ? 2'd1 : 2'd0;

    wire [1:0] beat_sf   = beat_user[0] ? beat_user[4:3] : frame_sf;
    wire [3:0] beat_code = beat_user[0] ? copy_code : frame_code;
    wire [1:0] chip_mask = {beat_sf[1], |beat_sf};
    wire [1:0] base;

    generate
        if (L == 2) begin : g_base_pair
            assign base = {beat_index[0], 1'b0};
        end else begin : g_base_single
            assign base = beat_index[1:0];
        end
    endgenerate

    wire [1:0] last_position = base + LAST_LANE;
    wire       beat_first    = (base & chip_mask) == 2'd0;
    wire       beat_last     = (last_position & chip_mask) == chip_mask;

    // Pick the code bit of every lane
    wire [L-1:0] beat_flip;

    genvar lane;
    genvar part;
    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_flip
            localparam [1:0] OFFSET = lane;

            wire [1:0] position = base + OFFSET;

            assign beat_flip[lane] = beat_code[position & chip_mask];
        end
    endgenerate

    // Chip register, which also serves as the correlator tap
    reg [40*L-1:0] chips;
    reg            chips_valid;
    reg            chips_sof;
    reg            chips_header;
    reg            chips_first;
    reg            chips_last;
    reg [L-1:0]    chips_flip;

    always @(posedge clk) begin
        if (!rst_n) begin
            chips_valid <= 1'b0;
        end else if (advance) begin
            chips_valid <= keep;
        end
    end

    always @(posedge clk) begin
        if (keep) begin
            chips        <= beat_data;
            chips_sof    <= beat_user[0];
            chips_header <= beat_header;
            chips_first  <= beat_first;
            chips_last   <= beat_last;
            chips_flip   <= beat_flip;
        end
    end

    // Mark kept beats for the correlator
    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid         <= 1'b0;
            tap_sof           <= 1'b0;
            tap_first_enabled <= 1'b0;
        end else begin
            tap_valid         <= keep;
            tap_sof           <= frame_start;
            tap_first_enabled <= frame_start & copy_enable & ~frame_enable;
        end
    end

    assign tap_data    = chips;
    assign tap_variant = frame_variant;
    assign tap_enable  = frame_enable;

    // Apply the code to every chip
    wire [44*L-1:0] terms;

    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_lane
            for (part = 0; part < 4; part = part + 1) begin : g_part
                wire [10:0] chip = {chips[40*lane+10*part+9], chips[40*lane+10*part+9:40*lane+10*part]};

                assign terms[44*lane+11*part+10:44*lane+11*part] = chips_flip[lane] ? 11'd0 - chip : chip;
            end
        end
    endgenerate

    // Sum the lanes and accumulate over beats
    wire [52*L-1:0] sym_next;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_sum
            wire [12:0] lane0   = {{2{terms[11*part+10]}}, terms[11*part+10:11*part]};
            wire [12:0] partial = chips_first ? 13'd0 : sym_x[13*part+12:13*part];

            if (L == 2) begin : g_pair
                wire [12:0] lane1 = {{2{terms[44+11*part+10]}}, terms[44+11*part+10:44+11*part]};

                assign sym_next[13*part+12:13*part]       = partial + lane0 + (frame_sf == 2'd0 ? 13'd0 : lane1);
                assign sym_next[52+13*part+12:52+13*part] = lane1;
            end else begin : g_single
                assign sym_next[13*part+12:13*part] = partial + lane0;
            end
        end
    endgenerate

    // Symbol register
    // Lane 0 also holds the running sum while a symbol spans several beats.
    reg  sym_pending_sof;
    wire load       = advance & chips_valid;
    wire symbol_sof = chips_first ? chips_sof : sym_pending_sof;

    always @(posedge clk) begin
        if (load) begin
            sym_x           <= sym_next;
            sym_pending_sof <= symbol_sof;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sym_valid  <= 1'b0;
            sym_sof    <= 1'b0;
            sym_header <= 1'b0;
        end else if (advance) begin
            sym_valid  <= chips_valid & chips_last;
            sym_sof    <= chips_valid & chips_last & symbol_sof;
            sym_header <= chips_valid & chips_last & chips_header;
        end
    end

    // Flag the second lane at spreading factor 1
    generate
        if (L == 2) begin : g_second
            reg second_valid;

            always @(posedge clk) begin
                if (!rst_n) begin
                    second_valid <= 1'b0;
                end else if (advance) begin
                    second_valid <= chips_valid & frame_sf == 2'd0;
                end
            end

            assign sym_lane_valid = {second_valid, sym_valid};
        end else begin : g_one_lane
            assign sym_lane_valid = sym_valid;
        end
    endgenerate

    // Announce the first symbol of a frame to the estimator
    assign sym_sof_load   = load & chips_last & symbol_sof;
    assign sym_sof_enable = frame_enable;

endmodule
