// Canceller lane

module xpic_canceller_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        in_valid,
    input  wire [1:0]  in_user,
    input  wire [51:0] in_x,
    input  wire [31:0] w0,
    input  wire [31:0] w1,
    output reg         out_valid,
    output reg  [1:0]  out_user,
    output wire [47:0] out_y
);

    // Despread pair
    wire signed [12:0] x0_re = in_x[12:0];
    wire signed [12:0] x0_im = in_x[25:13];
    wire signed [12:0] x1_re = in_x[38:26];
    wire signed [12:0] x1_im = in_x[51:39];

    // Coefficients straight from the estimator's flip-flops
    wire signed [15:0] w0_re = w0[15:0];
    wire signed [15:0] w0_im = w0[31:16];
    wire signed [15:0] w1_re = w1[15:0];
    wire signed [15:0] w1_im = w1[31:16];

    // Track valid symbols on the free-running clock
    reg       product_valid;
    reg [1:0] product_user;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else if (advance) begin
            product_valid <= in_valid;
            out_valid     <= product_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            product_user <= in_user;
            out_user     <= product_user;
        end
    end

    // Clock the data stages only while a symbol moves
    wire data_clk;

    xpic_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & (in_valid | product_valid)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // Multiply stage
    reg signed [29:0] p0_re;
    reg signed [29:0] p0_im;
    reg signed [29:0] p1_re;
    reg signed [29:0] p1_im;
    reg signed [12:0] m_x0_re;
    reg signed [12:0] m_x0_im;
    reg signed [12:0] m_x1_re;
    reg signed [12:0] m_x1_im;

    always @(posedge data_clk) begin
        p0_re   <= w0_re * x1_re - w0_im * x1_im;
        p0_im   <= w0_re * x1_im + w0_im * x1_re;
        p1_re   <= w1_re * x0_re - w1_im * x0_im;
        p1_im   <= w1_re * x0_im + w1_im * x0_re;
        m_x0_re <= x0_re;
        m_x0_im <= x0_im;
        m_x1_re <= x1_re;
        m_x1_im <= x1_im;
    end

    // Subtract, round and saturate
    function [11:0] cancel;
        input [12:0] x;
        input [29:0] product;
        reg   [15:0] rounded;
        begin
            // Take (x * 2^14 - p + 2^13) >>> 14 as x - p[29:14], less one where p[13:0] exceeds 2^13
            rounded = {{3{x[12]}}, x} - product[29:14] - {15'd0, product[13] & (|product[12:0])};
            if (rounded[15:11] != {5{rounded[15]}}) begin
                cancel = {rounded[15], {11{~rounded[15]}}};
            end else begin
                cancel = rounded[11:0];
            end
        end
    endfunction

    // Result stage
    reg [11:0] y0_re;
    reg [11:0] y0_im;
    reg [11:0] y1_re;
    reg [11:0] y1_im;

    always @(posedge data_clk) begin
        y0_re <= cancel(m_x0_re, p0_re);
        y0_im <= cancel(m_x0_im, p0_im);
        y1_re <= cancel(m_x1_re, p1_re);
        y1_im <= cancel(m_x1_im, p1_im);
    end

    assign out_y = {y1_im, y1_re, y0_im, y0_re};

endmodule
