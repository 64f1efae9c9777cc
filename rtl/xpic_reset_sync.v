// Reset synchronizer with minimum hold

module xpic_reset_sync #(
    parameter HOLD_CYCLES = 8
) (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire scan_mode,
    output wire port_rst_n,
    output wire rst_n
);

    wire pin_seen_n;

    xpic_sync u_sync (
        .clk (clk),
        .d   (rst_pin_n),
        .q   (pin_seen_n)
    );

    // Count the cycles since the pin was last seen low
    reg [3:0] held;
    reg       port_q;
    reg       logic_q;

    always @(posedge clk) begin
        if (!pin_seen_n) begin
            held <= 4'd0;
        end else if (held != HOLD_CYCLES[3:0]) begin
            held <= held + 4'd1;
        end
    end

    // Reset the port handshake flops one edge ahead of the logic behind them
    always @(posedge clk) begin
        port_q  <= pin_seen_n && held == HOLD_CYCLES[3:0];
        logic_q <= port_q;
    end

    // Let the pin act directly in scan test
    xpic_test_mux u_port_bypass (
        .functional (port_q),
        .test       (rst_pin_n),
        .test_mode  (scan_mode),
        .selected   (port_rst_n)
    );

    xpic_test_mux u_logic_bypass (
        .functional (logic_q),
        .test       (rst_pin_n),
        .test_mode  (scan_mode),
        .selected   (rst_n)
    );

endmodule
