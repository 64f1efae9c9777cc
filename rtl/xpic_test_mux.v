// Test mode multiplexer

module xpic_test_mux (
    input  wire functional,
    input  wire test,
    input  wire test_mode,
    output wire selected
);

    // Keep a true multiplexer cell, so that holding test_mode at 0 visibly cuts the test input
    sg13g2_mux2_1 u_cell (
        .A0 (functional),
        .A1 (test),
        .S  (test_mode),
        .X  (selected)
    );

endmodule
