// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS = 40.0;
    localparam int WINDOW = 64;
    localparam int REPORTED_MISMATCHES = 4;

    `include "scan_chains.svh"

    reg                   clk = 1'b0;
    reg                   apb_pclk = 1'b0;
    reg                   scan_en = 1'b1;
    reg                   scan_mode = 1'b1;
    reg [CHAIN_COUNT-1:0] scan_in = '0;
    wire [CHAIN_COUNT-1:0] scan_out;

    wire                  s_axis_tready;
    wire [48*LANES-1:0]   m_axis_tdata;
    wire [6*LANES-1:0]    m_axis_tkeep;
    wire [1:0]            m_axis_tuser;
    wire                  m_axis_tvalid;
    wire [31:0]           apb_prdata;
    wire                  apb_pready;
    wire                  apb_pslverr;

    // Hold the resets off and every functional input at 0
    xpic dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .s_axis_tdata     ({40*LANES{1'b0}}),
        .s_axis_tvalid    (1'b0),
        .s_axis_tuser     (5'b0),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tkeep     (m_axis_tkeep),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (1'b0),
        .cr_valid         (1'b0),
        .cr_frame_phase   (16'b0),
        .cr_doppler_phase (16'b0),
        .apb_pclk         (apb_pclk),
        .apb_presetn      (1'b1),
        .apb_paddr        (12'b0),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_pwdata       (32'b0),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Bits shifted into each chain, and the chain's own clock edges
    bit        stream [CHAIN_COUNT][$];
    int        edges [CHAIN_COUNT];
    int        checked [CHAIN_COUNT];
    int        mismatches [CHAIN_COUNT];
    bit [15:0] lfsr [CHAIN_COUNT];
    int        enable_faults = 0;
    bit        shifting = 1'b0;

    // Flag any SRAM enable that is not 0 while shifting
    always @(macro_enable or shifting) begin
        if (shifting && macro_enable !== '0) begin
            enable_faults++;
            if (enable_faults <= REPORTED_MISMATCHES) begin
                for (int macro = 0; macro < MACRO_COUNT; macro++) begin
                    if (macro_enable[macro] !== 1'b0) begin
                        $display("scan_shift: %t: A_MEN of %s is %b", $realtime, MACRO_NAME[macro], macro_enable[macro]);
                    end
                end
            end
        end
    end

    // Step a 16-bit maximal-length LFSR, so any shift of the pattern differs within 16 bits
    function automatic bit next_bit(int chain);
        bit feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
        lfsr[chain] = {lfsr[chain][14:0], feedback};
        return feedback;
    endfunction

    // Compare every scan output with the bit shifted in one chain length earlier
    task automatic check_outputs(int cycle);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int index = edges[chain] - CHAIN_LENGTH[chain];
            if (index >= 0) begin
                checked[chain]++;
                if (scan_out[chain] !== stream[chain][index]) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= REPORTED_MISMATCHES) begin
                        $display("scan_shift: chain %0d, cycle %0d, edge %0d: scan_out is %b, expected %b",
                                 chain, cycle, edges[chain], scan_out[chain], stream[chain][index]);
                    end
                end
            end
        end
    endtask

    // Shift a number of cycles on the chosen clocks
    // Inputs change and outputs are sampled at the falling edge, away from the rising one.
    task automatic shift(int cycles, bit core_on, bit apb_on, string phase);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (CHAIN_ON_APB[chain] ? apb_on : core_on) begin
                    bit value = next_bit(chain);
                    scan_in[chain] = value;
                    stream[chain].push_back(value);
                end
            end
            #(PERIOD_NS / 2);
            clk = core_on;
            apb_pclk = apb_on;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (CHAIN_ON_APB[chain] ? apb_on : core_on) begin
                    edges[chain]++;
                end
            end
            #(PERIOD_NS / 2);
            clk = 1'b0;
            apb_pclk = 1'b0;
            check_outputs(cycle);
        end
        $display("scan_shift: %s, %0d cycles, done at %t", phase, cycles, $realtime);
    endtask

    int longest_core;
    int longest_apb;
    int failed;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("scan_shift: %0d chains, %0d SRAMs", CHAIN_COUNT, MACRO_COUNT);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            lfsr[chain] = 16'hACE1 + 16'h1111 * chain;
            $display("scan_shift: chain %0d on %s, %0d flip-flops", chain,
                     CHAIN_ON_APB[chain] ? "apb_pclk" : "clk", CHAIN_LENGTH[chain]);
            if (CHAIN_ON_APB[chain]) begin
                longest_apb = CHAIN_LENGTH[chain] > longest_apb ? CHAIN_LENGTH[chain] : longest_apb;
            end else begin
                longest_core = CHAIN_LENGTH[chain] > longest_core ? CHAIN_LENGTH[chain] : longest_core;
            end
        end

        // Let scan_en settle before the enables are judged
        #(PERIOD_NS / 4);
        shifting = 1'b1;

        // Shift both clocks together, then each alone
        // A flip-flop of the other domain stands still in a one-clock phase,
        // so a chain that mixes the domains fails there.
        shift(longest_core + WINDOW, 1'b1, 1'b1, "both clocks");
        shift(longest_core + WINDOW, 1'b1, 1'b0, "clk alone");
        shift(longest_apb + WINDOW, 1'b0, 1'b1, "apb_pclk alone");
        shifting = 1'b0;

        // Report each chain and the SRAM enables
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("scan_shift: chain %0d: %0d flip-flops, %0d edges, %0d bits checked, %0d wrong",
                     chain, CHAIN_LENGTH[chain], edges[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < 2 * WINDOW) begin
                failed++;
            end
        end
        $display("scan_shift: A_MEN not 0 at %0d changes during shift", enable_faults);
        if (failed != 0 || enable_faults != 0) begin
            $error("scan_shift: FAIL, %0d chains wrong, %0d SRAM enable faults", failed, enable_faults);
        end else begin
            $display("scan_shift: PASS, %0d chains of %0d flip-flops in all", CHAIN_COUNT,
                     CHAIN_LENGTH.sum());
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(PERIOD_NS * 10000);
        $error("scan_shift: FAIL, watchdog expired");
        $finish;
    end

endmodule
