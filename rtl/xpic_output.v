// Output register and skid buffer

module xpic_output #(
    parameter CHIP_LANES = 2
) (
    input  wire                     clk,
    input  wire                     port_rst_n,
    input  wire                     rst_n,

    input  wire                     in_valid,
    input  wire [CHIP_LANES-1:0]    in_keep,
    input  wire [1:0]               in_user,
    input  wire [48*CHIP_LANES-1:0] in_data,
    output reg                      advance,

    output reg  [48*CHIP_LANES-1:0] m_axis_tdata,
    output wire [6*CHIP_LANES-1:0]  m_axis_tkeep,
    output reg  [1:0]               m_axis_tuser,
    output reg                      m_axis_tvalid,
    input  wire                     m_axis_tready
);

    localparam L     = CHIP_LANES;
    localparam WIDTH = 49 * L + 2;

    // Clear the data of lanes without a symbol
    // Lane 0 holds a symbol in every valid beat.
    wire [48*L-1:0] kept_data;

    genvar lane;
    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_lane
            if (lane == 0) begin : g_first
                assign kept_data[47:0] = in_data[47:0];
            end else begin : g_other
                assign kept_data[48*lane+47:48*lane] = in_data[48*lane+47:48*lane] & {48{in_keep[lane]}};
            end
        end
    endgenerate

    // Output register
    reg             out_valid;
    reg [WIDTH-1:0] out_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            out_beat <= {in_user, in_keep, kept_data};
        end
    end

    // Buffer occupancy, the port register included
    reg [1:0] fill;
    reg       read_ptr;
    reg       write_ptr;

    wire       push      = advance & out_valid;
    wire       pop       = m_axis_tvalid & m_axis_tready;
    wire       backlog   = fill[1];
    wire       head_free = fill == 2'd0 | pop;
    wire       head_load = head_free & (backlog | push);
    wire       bypass    = head_free & ~backlog;
    wire [1:0] fill_next = fill + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            fill      <= 2'd0;
            read_ptr  <= 1'b0;
            write_ptr <= 1'b0;
        end else begin
            fill <= fill_next;
            if (head_free & backlog) begin
                read_ptr <= ~read_ptr;
            end
            if (push & ~bypass) begin
                write_ptr <= ~write_ptr;
            end
        end
    end

    // Write every pushed beat behind the port register
    // The free slot is written even when the beat goes straight to the port, which keeps m_axis_tready off the
    // write enables.
    reg [WIDTH-1:0] store [0:1];

    always @(posedge clk) begin
        if (push) begin
            store[write_ptr] <= out_beat;
        end
    end

    // Port register
    reg [L-1:0] head_keep;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tuser <= 2'd0;
            head_keep    <= {L{1'b0}};
            m_axis_tdata <= {48*L{1'b0}};
        end else if (head_load) begin
            {m_axis_tuser, head_keep, m_axis_tdata} <= backlog ? store[read_ptr] : out_beat;
        end
    end

    generate
        for (lane = 0; lane < L; lane = lane + 1) begin : g_keep
            assign m_axis_tkeep[6*lane+5:6*lane] = {6{head_keep[lane]}};
        end
    endgenerate

    // Handshake flags from the next fill
    // Advance stays high while one more beat fits, because the output register is the only stage that can push
    // in the cycle after advance falls.
    always @(posedge clk) begin
        if (!port_rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= fill_next != 2'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            advance <= 1'b0;
        end else begin
            advance <= fill_next != 2'd3;
        end
    end

endmodule
