// Matrix estimator

module xpic_estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pass_done,
    input  wire [5:0]   pass_slots,
    input  wire [215:0] pass_h,
    input  wire [5:0]   min_slots,
    input  wire [31:0]  floor,
    input  wire         cancel,
    input  wire         sym_sof_load,
    input  wire         sym_sof_enable,
    input  wire         counter_clear,
    output reg  [31:0]  w0,
    output reg  [31:0]  w1,
    output reg  [15:0]  solves,
    output reg  [15:0]  skips
);

    // Averaged terms
    wire [26:0] h00_re = pass_h[26:0];
    wire [26:0] h00_im = pass_h[53:27];
    wire [26:0] h01_re = pass_h[80:54];
    wire [26:0] h01_im = pass_h[107:81];
    wire [26:0] h10_re = pass_h[134:108];
    wire [26:0] h10_im = pass_h[161:135];
    wire [26:0] h11_re = pass_h[188:162];
    wire [26:0] h11_im = pass_h[215:189];

    // Solve sequence
    //   job 0: |h00|^2, job 1: |h11|^2, then the floor guards
    //   job 2, 3: real and imaginary numerator of w0 over |h11|^2, each divided in turn
    //   job 4: |h00|^2 again, job 5, 6: numerators of w1 over it
    //   job 7: the last part is ready and the coefficients become pending
    // A job loads the operands of two products, high halves first, in steps 0 to 3.
    // Numerator jobs then divide in steps 6 to 22.
    reg       busy;
    reg [2:0] job;
    reg [4:0] step;

    wire square_job    = job == 3'd0 || job == 3'd1 || job == 3'd4;
    wire imaginary_job = job == 3'd3 || job == 3'd6;
    wire w0_job        = job == 3'd1 || job == 3'd2 || job == 3'd3;
    wire job_end       = square_job ? step == 5'd3 : step == 5'd22;
    wire guard_check   = (job == 3'd1 || job == 3'd2) && step == 5'd2;
    wire divisor_load  = (job == 3'd2 || job == 3'd5) && step == 5'd2;
    wire divide_first  = !square_job && step == 5'd6;
    wire part_ready    = (job == 3'd3 || job == 3'd4 || job == 3'd6 || job == 3'd7) && step == 5'd0;
    wire solve_end     = job == 3'd7;

    // Datapath registers on the gated clock
    reg signed [26:0] operand_a;
    reg signed [14:0] operand_b;
    reg               operand_mac;
    reg        [1:0]  operand_step;
    reg signed [41:0] product;
    reg               product_mac;
    reg        [1:0]  product_step;
    reg signed [55:0] acc;
    reg        [53:0] divisor;
    reg               num_negative;
    reg        [16:0] quotient;
    reg        [47:0] parts;

    // Guards
    wire slots_ok = pass_slots >= min_slots;
    wire above    = acc[53:22] > floor;

    // Events
    wire kill         = cancel || (sym_sof_load && !sym_sof_enable);
    wire start        = pass_done && slots_ok;
    wire guard_fail   = busy && guard_check && !above;
    wire solve_done   = busy && solve_end && !kill;
    wire skip_counted = !kill && ((pass_done && !slots_ok) || guard_fail);

    // Control on the free-running clock
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (kill) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (guard_fail || solve_end) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            job  <= 3'd0;
            step <= 5'd0;
        end else if (busy) begin
            if (job_end) begin
                job  <= job + 3'd1;
                step <= 5'd0;
            end else begin
                step <= step + 5'd1;
            end
        end
    end

    // Gate the datapath while no solve runs
    wire solve_clk;

    xpic_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (solve_clk)
    );

    // Select the operands: a times the high or low half of b
    wire        term   = step[0];
    wire        low    = step[1];
    wire [26:0] b_term = term ? (w0_job ? h11_im : h00_im) : (w0_job ? h11_re : h00_re);
    wire [26:0] a_re   = w0_job ? h01_re : h10_re;
    wire [26:0] a_im   = w0_job ? h01_im : h10_im;
    wire [26:0] a_term = square_job ? b_term : ((term ^ imaginary_job) ? a_im : a_re);
    wire [14:0] b_half = low ? {1'b0, b_term[13:0]} : {{2{b_term[26]}}, b_term[26:14]};

    // Subtract the second product of an imaginary part
    always @(posedge solve_clk) begin
        operand_a    <= a_term;
        operand_b    <= (imaginary_job && term) ? -b_half : b_half;
        operand_mac  <= step[4:2] == 3'd0;
        operand_step <= step[1:0];
    end

    // Multiply
    always @(posedge solve_clk) begin
        product      <= operand_a * operand_b;
        product_mac  <= operand_mac;
        product_step <= operand_step;
    end

    // Share one adder between accumulation and division.
    // Division takes one quotient bit a step on acc = 2 * remainder against 2 * den, and the first bit is
    // the saturation flag (|num| >= 2 * den). A negative numerator keeps a negative remainder and adds the
    // divisor, which saves taking its magnitude first.
    wire        sign      = divide_first ? acc[55] : num_negative;
    wire        subtract  = !product_mac && !sign;

    // Shift the sum of the high halves up before adding the low halves
    wire [55:0] sum_a     = !product_mac || product_step[0] ? acc : product_step[1] ? acc << 14 : 56'd0;
    wire [55:0] sum_b     = product_mac ? {{14{product[41]}}, product} : {1'b0, divisor, 1'b0} ^ {56{subtract}};
    wire [55:0] sum       = sum_a + sum_b + {55'd0, subtract};
    wire        fits      = sign ? (sum[55] || sum == 56'd0) : !sum[55];
    wire [54:0] remainder = fits ? sum[54:0] : acc[54:0];

    always @(posedge solve_clk) begin
        if (product_mac) begin
            acc <= sum;
        end else begin
            acc <= {remainder, 1'b0};
        end
        num_negative <= sign;
        quotient     <= {quotient[15:0], fits};
    end

    // Clock the divisor only as it loads
    wire divisor_clk;

    xpic_clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (busy && divisor_load),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    always @(posedge divisor_clk) begin
        divisor <= acc[53:0];
    end

    // Round half away from zero, from q = floor(2^15 |num| / den): (q + 1) >> 1, or (-q) >>> 1 when negative
    wire [15:0] rounded  = {num_negative, quotient[15:1] ^ {15{num_negative}}} + {15'd0, quotient[0] ^ num_negative};
    wire        saturate = quotient[16] || (!num_negative && quotient[15:0] == 16'hffff);
    wire [15:0] part     = saturate ? {num_negative, {15{!num_negative}}} : rounded;

    // Collect the parts as {w1 re, w0 im, w0 re}
    wire parts_clk;

    xpic_clock_gate u_parts_gate (
        .clk         (clk),
        .enable      (busy && part_ready),
        .test_enable (scan_en),
        .gated_clk   (parts_clk)
    );

    always @(posedge parts_clk) begin
        parts <= {part, parts[47:16]};
    end

    // Pending coefficients
    reg        pending;
    reg [63:0] pending_w;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (kill) begin
            pending <= 1'b0;
        end else if (solve_done) begin
            pending <= 1'b1;
        end else if (sym_sof_load) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (busy && solve_end) begin
            pending_w <= {part, parts};
        end
    end

    // Coefficients in use, switched as the start of frame enters the canceller
    always @(posedge clk) begin
        if (!rst_n) begin
            w0 <= 32'd0;
            w1 <= 32'd0;
        end else if (sym_sof_load && !sym_sof_enable) begin
            w0 <= 32'd0;
            w1 <= 32'd0;
        end else if (sym_sof_load && pending && !cancel) begin
            w0 <= pending_w[31:0];
            w1 <= pending_w[63:32];
        end
    end

    // Status counters
    always @(posedge clk) begin
        if (!rst_n) begin
            solves <= 16'd0;
        end else if (counter_clear) begin
            solves <= 16'd0;
        end else if (solve_done && solves != 16'hffff) begin
            solves <= solves + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skips <= 16'd0;
        end else if (counter_clear) begin
            skips <= 16'd0;
        end else if (skip_counted && skips != 16'hffff) begin
            skips <= skips + 16'd1;
        end
    end

endmodule
