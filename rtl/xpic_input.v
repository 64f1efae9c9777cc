// Input capture and skid buffer

module xpic_input #(
    parameter CHIP_LANES = 2
) (
    input  wire                     clk,
    input  wire                     port_rst_n,
    input  wire                     rst_n,

    input  wire [40*CHIP_LANES-1:0] s_axis_tdata,
    input  wire                     s_axis_tvalid,
    input  wire [4:0]               s_axis_tuser,
    output reg                      s_axis_tready,

    input  wire                     advance,
    output wire                     beat_valid,
    output wire [40*CHIP_LANES-1:0] beat_data,
    output wire [4:0]               beat_user
);

    localparam WIDTH = 40 * CHIP_LANES + 5;

    // Capture register
    // The valid bit needs no reset, because s_axis_tready is low throughout the core reset.
    reg             capture_valid;
    reg [WIDTH-1:0] capture;

    always @(posedge clk) begin
        capture_valid <= s_axis_tvalid & s_axis_tready;
        capture       <= {s_axis_tuser, s_axis_tdata};
    end

    // Buffer occupancy
    reg [1:0] fill;
    reg [1:0] read_ptr;
    reg [1:0] write_ptr;

    wire       empty     = fill == 2'd0;
    wire       pop       = advance & ~empty;
    wire       push      = capture_valid & ~(empty & advance);
    wire [1:0] fill_next = fill + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            fill      <= 2'd0;
            read_ptr  <= 2'd0;
            write_ptr <= 2'd0;
        end else begin
            fill <= fill_next;
            if (pop) begin
                read_ptr <= read_ptr == 2'd2 ? 2'd0 : read_ptr + 2'd1;
            end
            if (push) begin
                write_ptr <= write_ptr == 2'd2 ? 2'd0 : write_ptr + 2'd1;
            end
        end
    end

    // Store a beat that cannot pass straight on
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg [WIDTH-1:0] entry2;

    always @(posedge clk) begin
        if (push & write_ptr == 2'd0) begin
            entry0 <= capture;
        end
        if (push & write_ptr == 2'd1) begin
            entry1 <= capture;
        end
        if (push & write_ptr == 2'd2) begin
            entry2 <= capture;
        end
    end

    // Bypass the buffer while it is empty
    wire [WIDTH-1:0] oldest = read_ptr == 2'd0 ? entry0 : read_ptr == 2'd1 ? entry1 : entry2;
    wire [WIDTH-1:0] head   = empty ? capture : oldest;

    assign beat_valid = capture_valid | ~empty;
    assign beat_data  = head[WIDTH-6:0];
    assign beat_user  = head[WIDTH-1:WIDTH-5];

    // Keep ready while at most one beat waits
    // After advance falls, the beat in the capture register and one more taken at the pins still arrive, so the
    // three entries never overflow.
    always @(posedge clk) begin
        if (!port_rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= rst_n & ~fill_next[1];
        end
    end

endmodule
