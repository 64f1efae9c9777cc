// XPIC block testbench

`timescale 1ns / 1ps

module xpic_tb;

    // Lane count, 1 as the block is built
    // The define also sets the instance below, which otherwise keeps its default.
`ifdef XPIC_LANES
    localparam int L          = `XPIC_LANES;
    defparam dut.CHIP_LANES   = L;
`else
    localparam int L          = 1;
`endif
    localparam int MAX_BEATS  = 65536;
    localparam int MAX_PAIRS  = 4096;
    localparam int MAX_WRITES = 256;

    // Lane count in use
    localparam string CASE_SUFFIX  = (L == 1) ? "_l1" : "";
    localparam int    HEADER_BEATS = 1024 / L;

    // Register map
    localparam logic [11:0] ADDR_CTRL      = 12'h000;
    localparam logic [11:0] ADDR_CODE      = 12'h004;
    localparam logic [11:0] ADDR_MIN_SLOTS = 12'h008;
    localparam logic [11:0] ADDR_FLOOR     = 12'h00C;
    localparam logic [11:0] ADDR_SLOT_MASK = 12'h010;
    localparam logic [11:0] ADDR_SOLVES    = 12'h014;
    localparam logic [11:0] ADDR_SKIPS     = 12'h018;
    localparam logic [11:0] ADDR_ABANDONED = 12'h01C;
    localparam logic [11:0] ADDR_W0        = 12'h020;
    localparam logic [11:0] ADDR_W1        = 12'h024;
    localparam logic [11:0] ADDR_CLEAR     = 12'h028;
    localparam logic [11:0] ADDR_PILOT     = 12'h800;

    // Edges with a reset pin low after which the port handshake outputs of its
    // domain must read 0. The outputs clear at the fourth edge after the pin
    // falls, so the monitor sees 0 from the fifth on.
    localparam int PORT_RESET_EDGES = 4;

    // Longest wait of a configuration write behind a transfer in flight
    localparam int CONFIG_WAITS = 16;

    // Sink ready patterns
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_SWEEP  = 2;

    // Ports
    logic              clk;
    logic              rst_n;
    logic [40*L-1:0]   s_axis_tdata;
    logic              s_axis_tvalid;
    logic [4:0]        s_axis_tuser;
    wire               s_axis_tready;
    wire  [48*L-1:0]   m_axis_tdata;
    wire  [6*L-1:0]    m_axis_tkeep;
    wire  [1:0]        m_axis_tuser;
    wire               m_axis_tvalid;
    logic              m_axis_tready;
    logic              cr_valid;
    logic [15:0]       cr_frame_phase;
    logic [15:0]       cr_doppler_phase;
    logic              apb_pclk;
    logic              apb_presetn;
    logic [11:0]       apb_paddr;
    logic              apb_psel;
    logic              apb_penable;
    logic              apb_pwrite;
    logic [31:0]       apb_pwdata;
    wire  [31:0]       apb_prdata;
    wire               apb_pready;
    wire               apb_pslverr;
    logic              scan_en;
    // Set from the start of a scan test until both resets have followed it
    bit                scan_test = 1'b0;
    logic              scan_mode;
    logic [7:0]        scan_in;
    wire  [7:0]        scan_out;

    xpic dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tkeep     (m_axis_tkeep),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .cr_valid         (cr_valid),
        .cr_frame_phase   (cr_frame_phase),
        .cr_doppler_phase (cr_doppler_phase),
        .apb_pclk         (apb_pclk),
        .apb_presetn      (apb_presetn),
        .apb_paddr        (apb_paddr),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Run options
    string test_name;
    int    seed;
    real   clk_period;
    real   watchdog_ns;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 20.0e6;
        void'($urandom(seed));
    end

    // Core clock, period from +period_ns
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // APB clock, 50 MHz with its own phase
    initial begin
        apb_pclk = 1'b0;
        #3.3;
        forever #10.0 apb_pclk = ~apb_pclk;
    end

    // Failure log
    int    failures;
    string first_failure;

    int beat_failures;

    task automatic fail(input string reason);
        failures++;
        if (failures == 1) first_failure = reason;
        if (failures - beat_failures <= 200) $display("[%t] ERROR: %0s", $realtime, reason);
    endtask

    // Beat mismatches come in runs, so only the first few are printed
    task automatic fail_beat(input string reason);
        beat_failures++;
        if (beat_failures <= 12) begin
            fail(reason);
        end else begin
            failures++;
            if (beat_failures == 13) $display("[%t] ERROR: further beat mismatches are counted only", $realtime);
        end
    endtask

    // Print the verdict last, since the run is judged by its last line
    task automatic finish_run;
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("[%t] %0d failures in run %0s", $realtime, failures, test_name);
            $display("BENCH FAIL: %0s", first_failure);
            $error("%0s", first_failure);
        end
        $finish;
        forever #1000.0;
    endtask

    task automatic abort(input string reason);
        fail(reason);
        finish_run();
    endtask

    // Watchdog
    initial begin
        #1;
        #(watchdog_ns);
        abort($sformatf("watchdog: run %0s still going after %0.0f ns", test_name, watchdog_ns));
    end

    // Case files

    // Output beat in the layout of the expected file: tdata from bit 0, tkeep
    // from bit 96, tuser in bits 109 and 108
    function automatic logic [111:0] beat_word(input logic [1:0] user, input logic [6*L-1:0] keep,
                                               input logic [48*L-1:0] data);
        logic [111:0] word = '0;
        word[48*L-1:0]  = data;
        word[96 +: 6*L] = keep;
        word[109:108]   = user;
        return word;
    endfunction

    function automatic logic [111:0] beat_mask;
        return beat_word('1, '1, '1);
    endfunction

    string        case_name;
    logic [31:0]  count_mem  [0:7];
    logic [31:0]  pilot_mem  [0:511];
    logic [43:0]  setup_mem  [0:MAX_WRITES-1];
    logic [43:0]  change_mem [0:MAX_WRITES-1];
    logic [87:0]  stream_mem [0:MAX_BEATS-1];
    logic [31:0]  cr_mem     [0:MAX_PAIRS-1];
    logic [111:0] expect_mem [0:MAX_BEATS-1];
    logic [31:0]  regs_mem   [0:7];
    int           case_beats;
    int           case_pairs;
    int           case_expected;
    int           case_setups;
    int           case_changes;
    logic [31:0]  case_flags;

    // Substitutes for case pairs by pair number, and pairs added after a beat
    logic [31:0]  pair_value [int];
    logic [31:0]  extra_pair [int];

    // Case folders carry the lane suffix, except one named by +case
    task automatic load_case(input string name);
        string path;
        string other;
        name = {name, CASE_SUFFIX};
        if ($value$plusargs("case=%s", other)) name = other;
        case_name = name;
        path = {"tests/cases/", name, "/"};
        for (int i = 0; i < 8; i++) begin
            count_mem[i] = 32'hFFFF_FFFF;
            regs_mem[i]  = 32'hFFFF_FFFF;
        end
        pilot_mem[511] = 32'hxxxx_xxxx;
        pair_value.delete();
        extra_pair.delete();
        $readmemh({path, "count.hex"}, count_mem);
        $readmemh({path, "pilot.hex"}, pilot_mem);
        $readmemh({path, "setup.hex"}, setup_mem);
        $readmemh({path, "changes.hex"}, change_mem);
        $readmemh({path, "stream.hex"}, stream_mem);
        $readmemh({path, "cr.hex"}, cr_mem);
        $readmemh({path, "expect.hex"}, expect_mem);
        $readmemh({path, "regs.hex"}, regs_mem);
        case_beats    = count_mem[0];
        case_pairs    = count_mem[1];
        case_expected = count_mem[2];
        case_setups   = count_mem[3];
        case_changes  = count_mem[4];
        case_flags    = count_mem[5];

        // Refuse a case that is missing or larger than the bench holds
        if (count_mem[5] === 32'hFFFF_FFFF || case_beats <= 0 || case_beats > MAX_BEATS
            || case_expected > MAX_BEATS || case_pairs > MAX_PAIRS
            || case_setups > MAX_WRITES || case_changes > MAX_WRITES
            || regs_mem[5] === 32'hFFFF_FFFF || $isunknown(pilot_mem[511]))
            abort($sformatf("case %0s cannot be read from %0s", name, path));

        // Refuse a case written for more lanes than the bench drives
        for (int i = 0; i < case_beats; i++)
            if (stream_mem[i][79:0] >> (40 * L) != 80'h0)
                abort($sformatf("case %0s: stream beat %0d has chips above lane %0d", name, i, L - 1));
        for (int i = 0; i < case_expected; i++)
            if ((expect_mem[i] & ~beat_mask()) != 112'h0)
                abort($sformatf("case %0s: expected beat %0d has bits above lane %0d", name, i, L - 1));
        $display("[%t] case %0s: %0d beats, %0d carrier pairs, %0d expected beats, %0d setup and %0d change writes, flags %0h",
                 $realtime, name, case_beats, case_pairs, case_expected, case_setups, case_changes, case_flags);
    endtask

    // First beat of frame number, counted by start-of-frame beats in the stream
    function automatic int frame_start_beat(input int frame);
        int seen = -1;
        for (int i = 0; i < case_beats; i++) begin
            if (stream_mem[i][80]) begin
                seen++;
                if (seen == frame) return i;
            end
        end
        return -1;
    endfunction

    // First expected output beat of frame number
    function automatic int frame_start_output(input int frame);
        int seen = -1;
        for (int i = 0; i < case_expected; i++) begin
            if (expect_mem[i][108]) begin
                seen++;
                if (seen == frame) return i;
            end
        end
        return case_expected;
    endfunction

    // APB master, driven and sampled at falling edges

    bit apb_busy;
    bit apb_drop_on_reset;
    int apb_last_waits;

    // The flip-flop outputs seen at a falling edge are those the next rising edge samples.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
        int waits;
        while (apb_busy) @(negedge apb_pclk);
        apb_busy = 1'b1;
        done = 1'b0;
        error = 1'b0;
        rdata = 32'h0;

        // Setup phase
        @(negedge apb_pclk);
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = wdata;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;

        // Access phase, waiting for ready
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (!apb_pready) begin
            @(negedge apb_pclk);
            if (apb_drop_on_reset && !apb_presetn) break;
            waits++;
            if (waits == 41)
                fail($sformatf("APB access to %03h took more than 40 wait cycles", address));
            if (waits > 400)
                abort($sformatf("APB access to %03h hangs, apb_pready low for 400 cycles", address));
        end
        if (apb_pready && !(apb_drop_on_reset && !apb_presetn)) begin
            rdata = apb_prdata;
            error = apb_pslverr;
            done = 1'b1;
            @(negedge apb_pclk);
        end
        apb_last_waits = waits;

        // Return to idle
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_busy    = 1'b0;
    endtask

    function automatic bit config_register(input logic [11:0] address);
        return address[11:4] == 8'h00;
    endfunction

    // Configuration reads take no wait state, and writes wait only behind a transfer
    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit done;
        apb_access(1'b1, address, data, unused, error, done);
        if (!done || error)
            fail($sformatf("APB write %08h to %03h: done %0d, pslverr %0d", data, address, done, error));
        if (config_register(address) && apb_last_waits > CONFIG_WAITS)
            fail($sformatf("APB write %08h to %03h had %0d wait states, at most %0d allowed", data, address,
                           apb_last_waits, CONFIG_WAITS));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        bit done;
        apb_access(1'b0, address, 32'h0, data, error, done);
        if (!done || error)
            fail($sformatf("APB read of %03h: done %0d, pslverr %0d", address, done, error));
        if (config_register(address) && apb_last_waits != 0)
            fail($sformatf("APB read of %03h had %0d wait states", address, apb_last_waits));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== value)
            fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, address, data, value));
    endtask

    // Resets and set-up

    bit  initial_reset_done;
    int  config_writes;
    real config_write_start;
    real config_write_done;

    task automatic drive_idle;
        s_axis_tvalid    = 1'b0;
        s_axis_tdata     = '0;
        s_axis_tuser     = '0;
        m_axis_tready    = 1'b1;
        cr_valid         = 1'b0;
        cr_frame_phase   = '0;
        cr_doppler_phase = '0;
        apb_paddr        = '0;
        apb_psel         = 1'b0;
        apb_penable      = 1'b0;
        apb_pwrite       = 1'b0;
        apb_pwdata       = '0;
        scan_en          = 1'b0;
        scan_mode        = 1'b0;
        scan_in          = '0;
    endtask

    // A reset of both domains starts a sequence afresh, so the port checks wait for its release
    task automatic reset_both;
        $display("[%t] reset both domains", $realtime);
        initial_reset_done = 1'b0;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (20) @(posedge clk);
        @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b1;
        @(posedge clk);
        #1.5;
        rst_n = 1'b1;
        initial_reset_done = 1'b1;
        repeat (40) @(posedge clk);
    endtask

    task automatic load_pilots;
        logic [31:0] data;
        $display("[%t] load 512 pilot words", $realtime);
        for (int i = 0; i < 512; i++)
            apb_write(ADDR_PILOT + 12'(4 * i), pilot_mem[i]);
    endtask

    // Configuration writes are recorded for the despreading reference
    task automatic config_write(input logic [11:0] address, input logic [31:0] data);
        config_write_start = $realtime;
        apb_write(address, data);
        config_write_done = $realtime;
        if (address == ADDR_CODE) reference_code(data[3:0], config_write_start, config_write_done + 600.0);
    endtask

    task automatic setup_case;
        load_pilots();
        $display("[%t] %0d setup writes", $realtime, case_setups);
        for (int i = 0; i < case_setups; i++)
            config_write(setup_mem[i][43:32], setup_mem[i][31:0]);
        #1000.0;
    endtask

    task automatic start_case(input string name);
        load_case(name);
        reset_both();
        setup_case();
    endtask

    // Value written by the case's setup to one register, or its reset value
    function automatic logic [31:0] setup_value(input logic [11:0] address, input logic [31:0] reset_value);
        logic [31:0] value = reset_value;
        for (int i = 0; i < case_setups; i++)
            if (setup_mem[i][43:32] == address) value = setup_mem[i][31:0];
        return value;
    endfunction

    // Despreading reference for frames with coefficients of 0, 1.0 or -1.0

    // Code choice: frames starting before code_from take code_old, frames
    // starting after code_sure take code_new, and frames between take either.
    // Frames take the weight ref_weight, or that of weight_plan by frame number,
    // or else that of weight_plan_alt, together with the newer code.
    logic [3:0]   code_old;
    logic [3:0]   code_new;
    real          code_from;
    real          code_sure;

    bit           ref_in_frame;
    int           ref_sf;
    int           ref_per_beat;
    int           ref_symbol;
    int           ref_chip;
    int           ref_slot;
    int           ref_frame;
    int           ref_weight;
    int           weight_plan [int];
    int           weight_plan_alt [int];
    int           ref_weight_a;
    int           ref_weight_b;
    logic [111:0] ref_word_a;
    logic [111:0] ref_word_b;
    logic [3:0]   ref_code_a;
    logic [3:0]   ref_code_b;
    bit           ref_ambiguous;
    logic signed [12:0] ref_acc_a [0:3];
    logic signed [12:0] ref_acc_b [0:3];

    logic [111:0] ref_a_q [$];
    logic [111:0] ref_b_q [$];
    int           ref_frame_q [$];
    bit           ref_amb_q [$];
    longint       ref_cycle_q [$];

    task automatic reference_code(input logic [3:0] code, input real from, input real sure);
        if ($realtime >= code_sure) code_old = code_new;
        code_new  = code;
        code_from = from;
        code_sure = sure;
    endtask

    task automatic reference_restart;
        ref_in_frame = 1'b0;
        ref_sf = 1;
        ref_symbol = 0;
        ref_chip = 0;
        ref_slot = 0;
        ref_frame = -1;
        ref_a_q.delete();
        ref_b_q.delete();
        ref_frame_q.delete();
        ref_amb_q.delete();
        ref_cycle_q.delete();
        weight_plan.delete();
        weight_plan_alt.delete();
    endtask

    function automatic logic signed [12:0] chip(input logic [40*L-1:0] data, input int lane, input int part);
        logic signed [9:0] value;
        value = data[40 * lane + 10 * part +: 10];
        return 13'(value);
    endfunction

    function automatic logic [11:0] sat12(input logic signed [13:0] value);
        if (value > 14'sd2047) return 12'h7FF;
        if (value < -14'sd2048) return 12'h800;
        return value[11:0];
    endfunction

    // Canceller output with both coefficients at weight 0, 1.0 or -1.0, where
    // y0 = x0 - weight * x1 and y1 = x1 - weight * x0 exactly
    function automatic logic [47:0] lane_word(input logic signed [12:0] sums [0:3], input int weight);
        logic signed [13:0] y [0:3];
        for (int p = 0; p < 4; p++)
            y[p] = 14'(sums[p]) - 14'(weight) * 14'(sums[p ^ 2]);
        return {sat12(y[3]), sat12(y[2]), sat12(y[1]), sat12(y[0])};
    endfunction

    task automatic reference_emit(input logic [111:0] word_a, input logic [111:0] word_b, input longint cycle_now);
        ref_a_q.push_back(word_a);
        ref_b_q.push_back(word_b);
        ref_frame_q.push_back(ref_frame);
        ref_amb_q.push_back(ref_ambiguous);
        ref_cycle_q.push_back(cycle_now);
    endtask

    // Despread chip by chip, lane 0 first, and pack symbols into output beats:
    // L / S symbols a beat where S is below L, else one in lane 0
    task automatic reference_beat(input logic [40*L-1:0] data, input logic [4:0] user, input longint cycle_now);
        // Start a frame, dropping any unfinished symbol
        if (user[0]) begin
            ref_in_frame = 1'b1;
            ref_frame++;
            ref_symbol = 0;
            ref_chip = 0;
            ref_slot = 0;
            ref_sf = (user[4:3] == 2'd0) ? 1 : (user[4:3] == 2'd1) ? 2 : 4;
            ref_per_beat = (ref_sf < L) ? L / ref_sf : 1;
            if ($realtime >= code_sure) code_old = code_new;
            ref_code_a = code_old;
            ref_code_b = ($realtime >= code_from) ? code_new : code_old;
            ref_ambiguous = (ref_code_a != ref_code_b);
            ref_weight_a = weight_plan.exists(ref_frame) ? weight_plan[ref_frame] : ref_weight;
            ref_weight_b = weight_plan_alt.exists(ref_frame) ? weight_plan_alt[ref_frame] : ref_weight_a;
            ref_ambiguous = ref_ambiguous || (ref_weight_a != ref_weight_b);
            for (int p = 0; p < 4; p++) begin
                ref_acc_a[p] = '0;
                ref_acc_b[p] = '0;
            end
        end
        if (!ref_in_frame) return;

        for (int lane = 0; lane < L; lane++) begin
            for (int p = 0; p < 4; p++) begin
                ref_acc_a[p] += ref_code_a[ref_chip] ? -chip(data, lane, p) : chip(data, lane, p);
                ref_acc_b[p] += ref_code_b[ref_chip] ? -chip(data, lane, p) : chip(data, lane, p);
            end
            ref_chip++;
            if (ref_chip < ref_sf) continue;

            // Place the finished symbol in the next lane of the output beat
            if (ref_slot == 0) begin
                ref_word_a = beat_word({ref_symbol < 1024 / ref_sf, ref_symbol == 0}, '0, '0);
                ref_word_b = ref_word_a;
            end
            ref_word_a[48 * ref_slot +: 48] = lane_word(ref_acc_a, ref_weight_a);
            ref_word_b[48 * ref_slot +: 48] = lane_word(ref_acc_b, ref_weight_b);
            ref_word_a[96 + 6 * ref_slot +: 6] = 6'h3F;
            ref_word_b[96 + 6 * ref_slot +: 6] = 6'h3F;
            ref_symbol++;
            ref_slot++;
            ref_chip = 0;
            for (int p = 0; p < 4; p++) begin
                ref_acc_a[p] = '0;
                ref_acc_b[p] = '0;
            end
            if (ref_slot == ref_per_beat) begin
                reference_emit(ref_word_a, ref_word_b, cycle_now);
                ref_slot = 0;
            end
        end
    endtask

    // Stream source

    bit  in_accepted;
    int  drive_index;
    int  pair_index;
    int  change_index;
    int  change_beat;
    bit  stream_abort;
    int  gap_percent;
    int  stall_permille;
    int  stall_max;
    int  stall_left;

    task automatic source_options(input int gaps, input int stalls, input int longest);
        gap_percent    = gaps;
        stall_permille = stalls;
        stall_max      = longest;
        stall_left     = 0;
    endtask

    // Apply the next change write, then let the block settle
    task automatic apply_change;
        logic [43:0] write;
        if (change_index >= case_changes)
            abort($sformatf("beat %0d asks for change write %0d, the case has %0d", drive_index, change_index, case_changes));
        write = change_mem[change_index];
        $display("[%t] change write %0d before beat %0d: %08h to %03h", $realtime, change_index, drive_index,
                 write[31:0], write[43:32]);
        change_index++;
        config_write(write[43:32], write[31:0]);
        #1000.0;
    endtask

    task automatic stream_beats(input int first, input int last);
        drive_index = first;
        stream_abort = 1'b0;
        while (drive_index <= last && !stream_abort) begin
            @(negedge clk);
            if (stream_abort) break;
            cr_valid = 1'b0;

            // Advance past the beat taken at the last rising edge
            if (s_axis_tvalid && in_accepted) begin
                s_axis_tvalid = 1'b0;
                if (stream_mem[drive_index][85]) begin
                    if (pair_index >= case_pairs)
                        abort($sformatf("beat %0d asks for carrier pair %0d, the case has %0d", drive_index, pair_index, case_pairs));
                    {cr_doppler_phase, cr_frame_phase} = pair_value.exists(pair_index) ? pair_value[pair_index]
                                                                                        : cr_mem[pair_index];
                    cr_valid = 1'b1;
                    pair_index++;
                end else if (extra_pair.exists(drive_index)) begin
                    {cr_doppler_phase, cr_frame_phase} = extra_pair[drive_index];
                    cr_valid = 1'b1;
                end
                drive_index++;
                if (drive_index > last) break;
            end
            if (s_axis_tvalid) continue;

            // Change write ahead of this beat
            if (stream_mem[drive_index][86] && change_beat != drive_index) begin
                change_beat = drive_index;
                if (cr_valid) begin
                    @(negedge clk);
                    cr_valid = 1'b0;
                end
                apply_change();
                continue;
            end

            // Valid gaps and longer stalls
            if (stall_left > 0) begin
                stall_left--;
                continue;
            end
            if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
                stall_left = $urandom_range(stall_max - 1);
                continue;
            end
            if (gap_percent > 0 && $urandom_range(99) < gap_percent) continue;

            s_axis_tdata  = stream_mem[drive_index][40*L-1:0];
            s_axis_tuser  = stream_mem[drive_index][84:80];
            s_axis_tvalid = 1'b1;
        end

        // End the last carrier pulse
        if (!stream_abort) begin
            @(negedge clk);
            cr_valid = 1'b0;
        end
    endtask

    // Sink ready patterns

    int ready_mode;
    int ready_low_percent;
    int ready_burst_left;
    int sweep_cycle;
    int sweep_start_beat;
    bit sweep_done;
    int sweep_windows;

    // Sweep windows of 48 cycles: ready drops for 1, 2, 3 and 20 cycles at offsets 0 to 7
    function automatic bit sweep_ready(input int cycle_in_sweep);
        int window = cycle_in_sweep / 48;
        int offset = cycle_in_sweep % 48;
        int phase = window % 8;
        int length;
        case ((window / 8) % 4)
            0: length = 1;
            1: length = 2;
            2: length = 3;
            default: length = 20;
        endcase
        return !(offset >= phase && offset < phase + length);
    endfunction

    always @(negedge clk) begin
        case (ready_mode)
            READY_RANDOM: begin
                if (ready_burst_left > 0) begin
                    ready_burst_left--;
                    m_axis_tready <= 1'b0;
                end else if ($urandom_range(99) < 2) begin
                    ready_burst_left = $urandom_range(24);
                    m_axis_tready <= 1'b0;
                end else begin
                    m_axis_tready <= ($urandom_range(99) >= ready_low_percent);
                end
            end
            READY_SWEEP: begin
                if (!sweep_done && drive_index >= sweep_start_beat) begin
                    m_axis_tready <= sweep_ready(sweep_cycle);
                    sweep_cycle++;
                    if (sweep_cycle == 32 * 48) begin
                        sweep_done = 1'b1;
                        sweep_windows = 32;
                    end
                end else if (sweep_done) begin
                    if (ready_burst_left > 0) begin
                        ready_burst_left--;
                        m_axis_tready <= 1'b0;
                    end else if ($urandom_range(99) < 2) begin
                        ready_burst_left = $urandom_range(24);
                        m_axis_tready <= 1'b0;
                    end else begin
                        m_axis_tready <= ($urandom_range(99) >= ready_low_percent);
                    end
                end else begin
                    m_axis_tready <= 1'b1;
                end
            end
            default: m_axis_tready <= 1'b1;
        endcase
    end

    // Monitor and checker, sampling at rising edges

    longint cycle;
    bit     checking;
    int     case_limit;
    int     shape_limit;
    bit     use_reference;
    bit     expect_short;
    int     out_count;
    int     in_count;
    longint first_accept;
    longint last_accept;
    bit     measure_latency;
    int     latency_worst;
    int     latency_samples;
    bit     latency_broken;
    int     frame_choice [int];
    int     reference_notes;
    int     ref_skip;
    int     droppable_frames;
    bit     drop_closed;
    int     frames_dropped;

    bit           previous_valid;
    bit           previous_ready;
    logic [111:0] previous_word;
    bit           previous_known;
    int           core_reset_edges;
    int           core_quiet;

    task automatic stream_restart(input int limit, input int shape, input bit reference);
        checking      = 1'b1;
        case_limit    = limit;
        shape_limit   = shape;
        use_reference = reference;
        expect_short  = 1'b0;
        out_count     = 0;
        in_count      = 0;
        first_accept  = -1;
        last_accept   = -1;
        latency_worst = -1;
        latency_samples = 0;
        latency_broken = 1'b0;
        pair_index    = 0;
        change_index  = 0;
        change_beat   = -1;
        frame_choice.delete();
        ref_skip      = 0;
        droppable_frames = 0;
        drop_closed   = 1'b0;
        frames_dropped = 0;
        reference_restart();
    endtask

    function automatic string describe(input logic [111:0] word);
        return $sformatf("tuser %b tkeep %h tdata %h", word[109:108], word[96 +: 6*L], word[48*L-1:0]);
    endfunction

    task automatic check_beat(input logic [111:0] actual);
        int index = out_count;
        logic [111:0] expected;
        logic [111:0] shape_mask;
        shape_mask = {2'b00, 2'b11, 12'hFFF, 96'h0};
        out_count++;
        if (!checking) return;

        // Expected beats of the case file
        if (index < case_limit) begin
            expected = expect_mem[index];
            if (actual !== expected)
                fail_beat($sformatf("%0s beat %0d: got %0s, expected %0s", case_name, index, describe(actual), describe(expected)));
        end else if (index < shape_limit) begin
            expected = expect_mem[index];
            if ((actual & shape_mask) !== (expected & shape_mask))
                fail_beat($sformatf("%0s beat %0d: got %0s, expected tuser and tkeep of %0s", case_name, index,
                               describe(actual), describe(expected)));
        end else if (use_reference) begin
            int position = index + ref_skip;

            // Skip whole frames that the block may drop, up to the first frame it passes
            while (!drop_closed && position < ref_a_q.size() && ref_frame_q[position] < droppable_frames
                   && actual !== ref_a_q[position] && actual !== ref_b_q[position]) begin
                int dropped = ref_frame_q[position];
                while (position < ref_a_q.size() && ref_frame_q[position] == dropped) position++;
                frames_dropped++;
            end
            ref_skip = position - index;
            drop_closed = 1'b1;

            if (position >= ref_a_q.size()) begin
                fail_beat($sformatf("extra output beat %0d (%0s), no symbol for it was sent", index, describe(actual)));
            end else begin
                int frame = ref_frame_q[position];
                bit match_a = (actual === ref_a_q[position]);
                bit match_b = (actual === ref_b_q[position]);
                int choice = frame_choice.exists(frame) ? frame_choice[frame] : 0;
                if (choice == 1) match_b = 1'b0;
                if (choice == 2) match_a = 1'b0;
                if (match_a && !match_b) frame_choice[frame] = 1;
                if (match_b && !match_a) frame_choice[frame] = 2;
                if (!match_a && !match_b) begin
                    if (ref_amb_q[position])
                        fail_beat($sformatf("beat %0d of frame %0d: got %0s, expected with one code %0s, with the other %0s (choice %0d)",
                                       index, frame, describe(actual), describe(ref_a_q[position]),
                                       describe(ref_b_q[position]), choice));
                    else
                        fail_beat($sformatf("beat %0d of frame %0d: got %0s, expected %0s", index, frame,
                                       describe(actual), describe(ref_a_q[position])));
                end
            end
        end else begin
            fail_beat($sformatf("%0s: extra output beat %0d (%0s), expected %0d", case_name, index, describe(actual), case_limit));
        end

        // Cross-check the shape of the reference against the case file
        if (index < shape_limit && index < ref_a_q.size()
            && (ref_a_q[index] & shape_mask) !== (expect_mem[index] & shape_mask)) begin
            latency_broken = 1'b1;
            reference_notes++;
            if (reference_notes <= 3)
                $display("[%t] NOTE: bench reference gives %0s for beat %0d, the case file %0s",
                         $realtime, describe(ref_a_q[index]), index, describe(expect_mem[index]));
        end
    endtask

    always @(posedge clk) begin
        logic [111:0] word;
        int latency;
        cycle++;
        word = beat_word(m_axis_tuser, m_axis_tkeep, m_axis_tdata);

        // Input handshake
        in_accepted = s_axis_tvalid && s_axis_tready;
        if (in_accepted) begin
            in_count++;
            if (first_accept < 0) first_accept = cycle;
            last_accept = cycle;
            reference_beat(s_axis_tdata, s_axis_tuser, cycle);
        end

        // Latency of a beat first offered at the previous edge
        if (m_axis_tvalid && !(previous_valid && !previous_ready) && measure_latency && checking) begin
            if (out_count + ref_skip < ref_cycle_q.size()) begin
                latency = int'((cycle - 1) - ref_cycle_q[out_count + ref_skip]);
                latency_samples++;
                if (latency > latency_worst) latency_worst = latency;
            end else begin
                latency_broken = 1'b1;
            end
        end

        // Output handshake
        if (m_axis_tvalid && m_axis_tready && !scan_test) check_beat(word);

        // Port reset from the edge after the pin falls
        if (initial_reset_done && !rst_n && core_reset_edges >= PORT_RESET_EDGES
            && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
            fail($sformatf("core reset: s_axis_tready %b, m_axis_tvalid %b after %0d edges with rst_n low, expected 0 after %0d",
                           s_axis_tready, m_axis_tvalid, core_reset_edges, PORT_RESET_EDGES));

        // Output rules outside resets
        if (core_quiet == 0 && initial_reset_done && previous_known && !scan_test) begin
            if (previous_valid && !previous_ready && (!m_axis_tvalid || word !== previous_word))
                fail($sformatf("m_axis changed while valid and not ready: m_axis_tvalid %b, %0s, was %0s",
                               m_axis_tvalid, describe(word), describe(previous_word)));
            if (!m_axis_tvalid && word !== previous_word)
                fail($sformatf("m_axis data changed while m_axis_tvalid low: %0s, was %0s", describe(word),
                               describe(previous_word)));
        end

        // Control outputs known after reset
        if (initial_reset_done && !scan_test && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tkeep}))
            fail($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b, m_axis_tuser %b, m_axis_tkeep %b",
                           s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tkeep));

        if (!rst_n) core_quiet = 24;
        else if (core_quiet > 0) core_quiet--;
        previous_known      = 1'b1;
        previous_valid      = m_axis_tvalid;
        previous_ready      = m_axis_tready;
        previous_word       = word;
        core_reset_edges    = rst_n ? 0 : core_reset_edges + 1;
    end

    int apb_reset_edges;

    always @(posedge apb_pclk) begin
        if (initial_reset_done && !apb_presetn && apb_reset_edges >= PORT_RESET_EDGES && apb_pready !== 1'b0)
            fail($sformatf("APB reset: apb_pready %b after %0d edges with apb_presetn low, expected 0 after %0d",
                           apb_pready, apb_reset_edges, PORT_RESET_EDGES));
        if (initial_reset_done && $isunknown({apb_pready, apb_pslverr}))
            fail($sformatf("unknown APB output: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
        apb_reset_edges = apb_presetn ? 0 : apb_reset_edges + 1;
    end

    // Stream steps

    // Wait for every expected beat, then the settling time of the case files
    task automatic drain(input int expected);
        int idle = 0;
        int last_count = out_count;
        while (out_count < expected) begin
            @(posedge clk);
            if (out_count != last_count) begin
                idle = 0;
                last_count = out_count;
            end else begin
                idle++;
            end
            if (idle > 20000)
                abort($sformatf("%0s: %0d of %0d output beats, none for 20000 cycles", case_name, out_count, expected));
        end
        repeat (4000) @(posedge clk);
        if (out_count != expected)
            fail($sformatf("%0s: %0d output beats, expected %0d", case_name, out_count, expected));
        $display("[%t] %0d output beats received for %0d accepted input beats", $realtime, out_count, in_count);
    endtask

    task automatic check_regs(input string what);
        logic [11:0] address [0:5];
        string       name [0:5];
        logic [31:0] data;
        address = '{ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK};
        name = '{"W0", "W1", "SOLVES", "SKIPS", "ABANDONED", "SLOT_MASK"};
        for (int i = 0; i < 6; i++) begin
            apb_read(address[i], data);
            if (data !== regs_mem[i])
                fail($sformatf("%0s: %0s reads %08h, expected %08h", what, name[i], data, regs_mem[i]));
        end
        $display("[%t] %0s: registers checked", $realtime, what);
    endtask

    // Stream a whole case and compare every beat and the registers
    real stream_start_time;
    real stream_end_time;
    bit  case_done;

    task automatic run_case(input bit latency);
        $display("[%t] stream %0s", $realtime, case_name);
        case_done = 1'b0;
        stream_restart(case_expected, case_expected, 1'b0);
        measure_latency = latency;
        stream_start_time = $realtime;
        stream_beats(0, case_beats - 1);
        drain(case_expected);
        stream_end_time = $realtime;
        check_regs(case_name);
        case_done = 1'b1;
    endtask

    // Own stimulus for frames with zero coefficients

    int own_beats;
    int own_pairs;

    function automatic logic [40*L-1:0] random_chips();
        logic [40*L-1:0] data;
        for (int i = 0; i < 4 * L; i++) data[10 * i +: 10] = 10'($urandom);
        return data;
    endfunction

    // Chips of a frame whose polarizations match, or are opposite where sign is
    // -1: the header carries the sum of both pilots of variant 0 at amplitude
    // 150, the rest random chips
    function automatic logic [40*L-1:0] matched_chips(input int first_chip, input int sign);
        logic [40*L-1:0] data;
        for (int lane = 0; lane < L; lane++) begin
            int n = first_chip + lane;
            logic [9:0] chip_i;
            logic [9:0] chip_q;
            if (n < 1024) begin
                logic [31:0] word = pilot_mem[n / 8];
                int j = n % 8;
                chip_i = 10'(150 * ((word[2 * j] ? -1 : 1) + (word[16 + 2 * j] ? -1 : 1)));
                chip_q = 10'(150 * ((word[2 * j + 1] ? -1 : 1) + (word[16 + 2 * j + 1] ? -1 : 1)));
            end else begin
                chip_i = 10'($urandom);
                chip_q = 10'($urandom);
            end
            data[40 * lane +: 40] = {10'(sign) * chip_q, 10'(sign) * chip_i, chip_q, chip_i};
        end
        return data;
    endfunction

    // Queue a frame of random chips: sf_code 0 to 3, chips per polarization,
    // at least one beat
    task automatic add_frame(input int sf_code, input int chips, input bit sof);
        add_frame_pair(sf_code, chips, sof, -1, 32'h0, 0);
    endtask

    // Same, with a carrier-recovery pair after the beat of chip pair_chip.
    // Polarity 1 gives matched polarizations, -1 opposite ones, 0 random chips.
    task automatic add_frame_pair(input int sf_code, input int chips, input bit sof, input int pair_chip,
                                  input logic [31:0] pair, input int polarity);
        int beats = (chips + L - 1) / L;
        for (int i = 0; i < beats; i++) begin
            logic [40*L-1:0] data = (polarity != 0) ? matched_chips(i * L, polarity) : random_chips();
            stream_mem[own_beats] = {2'b00, (pair_chip >= 0 && i == pair_chip / L), 2'(sf_code), 2'b00, (sof && i == 0),
                                     80'(data)};
            own_beats++;
        end
        if (pair_chip >= 0) begin
            cr_mem[own_pairs] = pair;
            own_pairs++;
        end
    endtask

    // Stream the queued frames, then clear the queue
    task automatic send_own;
        pair_index = 0;
        case_pairs = own_pairs;
        case_changes = 0;
        stream_beats(0, own_beats - 1);
        own_beats = 0;
        own_pairs = 0;
    endtask

    // Wait for every beat the reference expects
    task automatic drain_own(input string what);
        int idle = 0;
        while (out_count + ref_skip < ref_a_q.size()) begin
            @(posedge clk);
            idle++;
            if (idle > 20000)
                abort($sformatf("%0s: %0d of %0d output beats", what, out_count + ref_skip, ref_a_q.size()));
        end
        repeat (200) @(posedge clk);
        if (out_count + ref_skip != ref_a_q.size())
            fail($sformatf("%0s: %0d output beats, expected %0d", what, out_count + ref_skip, ref_a_q.size()));
        $display("[%t] %0s: %0d output beats checked", $realtime, what, out_count);
    endtask

    // Runs

    task automatic test_workload;
        real throughput;
        start_case("workload");
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        run_case(1'b1);
        throughput = real'(in_count) / real'(last_accept - first_accept + 1);
        $display("FIGURE stream_start_ns %0.0f", stream_start_time);
        $display("FIGURE stream_end_ns %0.0f", stream_end_time);
        $display("FIGURE chips_per_lane_cycle %0.3f", throughput);
        if (latency_broken || latency_samples == 0)
            fail("latency cannot be measured: the output beats do not follow the accepted symbols");
        else
            $display("FIGURE latency_cycles %0d", latency_worst);
        if (throughput < 1.0)
            fail($sformatf("throughput %0.3f chips per lane and cycle, below 1.0", throughput));
        if (latency_worst > 8)
            fail($sformatf("latency %0d cycles, above 8", latency_worst));
    endtask

    task automatic test_backpressure;
        int frame;
        start_case("spreading");
        if (!case_flags[0]) abort("case spreading does not allow stalls");

        // Start the sweep eight symbols into the first frame at spreading factor 4
        sweep_start_beat = -1;
        for (int i = 0; i < case_beats && sweep_start_beat < 0; i++)
            if (stream_mem[i][80] && stream_mem[i][84:83] >= 2'd2) sweep_start_beat = i + 32 / L;
        if (sweep_start_beat < 0) abort("case spreading has no frame at spreading factor 4");
        $display("[%t] ready sweep from beat %0d, then random ready and valid gaps", $realtime, sweep_start_beat);
        ready_low_percent = 30;
        sweep_cycle = 0;
        sweep_done = 1'b0;
        ready_mode = READY_SWEEP;
        source_options(0, 0, 1);

        fork
            run_case(1'b0);
            begin
                wait (sweep_done || case_done);
                source_options(15, 5, 30);
            end
        join
        if (!sweep_done) fail("the ready sweep did not finish within the case");
        $display("[%t] %0d sweep windows done", $realtime, sweep_windows);
    endtask

    task automatic test_plain(input string name, input bit latency);
        start_case(name);
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        run_case(latency);
        if (latency) begin
            if (latency_broken || latency_samples == 0)
                fail("latency cannot be measured: the output beats do not follow the accepted symbols");
            else
                $display("[%t] worst latency %0d cycles over %0d beats", $realtime, latency_worst, latency_samples);
            if (latency_worst > 8) fail($sformatf("latency %0d cycles, above 8", latency_worst));
        end
    endtask

    // Case carrier, then case pass_pair, whose ignored pairs come early in a
    // pass while valid slots are still to be read
    task automatic test_carrier;
        test_plain("carrier", 1'b0);
        test_plain("pass_pair", 1'b0);
    endtask

    // Phases for a pair in a disabled frame, unlike those of the case's pairs
    function automatic logic [31:0] disabled_pair(input int number);
        logic [31:0] value = {16'h8000 + 16'(number * 16'h0733), 16'h4000 + 16'(number * 16'h1D2B)};
        bit clash = 1'b1;
        while (clash) begin
            clash = 1'b0;
            for (int i = 0; i < case_pairs; i++)
                if (value[15:0] == cr_mem[i][15:0] || value[31:16] == cr_mem[i][31:16]) clash = 1'b1;
            if (clash) value += 32'h0101_0101;
        end
        return value;
    endfunction

    // Pair of the short frames: one phase for every slot and no drift
    localparam logic [31:0] SLOT_PAIR = 32'h0000_2A00;

    // Registers while the block is disabled by a change write
    task automatic test_guards;
        int disable_beat = -1;
        int enable_beat = -1;
        int change = 0;
        int pairs;
        int pair_number = 0;
        logic [31:0] w0;
        logic [31:0] w1;
        logic [31:0] solves [0:1];
        logic [31:0] skips [0:1];

        start_case("guards");
        for (int i = 0; i < case_beats; i++) begin
            if (stream_mem[i][86]) begin
                if (change_mem[change][43:32] == ADDR_CTRL && !change_mem[change][0] && disable_beat < 0)
                    disable_beat = i;
                else if (change_mem[change][43:32] == ADDR_CTRL && change_mem[change][0] && disable_beat >= 0
                         && enable_beat < 0)
                    enable_beat = i;
                change++;
            end
        end
        if (disable_beat < 0) abort("case guards has no change write that disables the block");
        if (enable_beat < 0) enable_beat = case_beats;
        $display("[%t] block disabled from beat %0d to beat %0d", $realtime, disable_beat, enable_beat);

        // Send pairs in the disabled frames with phases that no enabled frame
        // carries: at their own beats, early and late in each header, after
        // it, and after the last disabled beat
        pairs = 0;
        for (int i = 0; i < case_beats; i++) begin
            if (stream_mem[i][85] && i >= disable_beat && i < enable_beat) begin
                pair_value[pair_number] = disabled_pair(pairs);
                pairs++;
            end
            if (stream_mem[i][80] && i >= disable_beat && i < enable_beat) begin
                extra_pair[i + 30] = disabled_pair(pairs);
                extra_pair[i + HEADER_BEATS - 40] = disabled_pair(pairs + 1);
                extra_pair[i + HEADER_BEATS + 100] = disabled_pair(pairs + 2);
                pairs += 3;
            end
            if (stream_mem[i][85]) pair_number++;
        end
        extra_pair[enable_beat - 1] = disabled_pair(pairs);
        pairs++;
        foreach (extra_pair[beat])
            if (stream_mem[beat][85] || beat >= enable_beat)
                abort($sformatf("case guards leaves no room for a pair after beat %0d", beat));
        $display("[%t] %0d carrier pairs in disabled frames, with phases of no enabled frame", $realtime, pairs);

        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        fork
            run_case(1'b0);
            begin
                for (int k = 0; k < 2; k++) begin
                    int at = (k == 0) ? disable_beat + (enable_beat - disable_beat) / 4
                                      : enable_beat - (enable_beat - disable_beat) / 8;
                    wait (drive_index >= at);
                    apb_read(ADDR_W0, w0);
                    apb_read(ADDR_W1, w1);
                    apb_read(ADDR_SOLVES, solves[k]);
                    apb_read(ADDR_SKIPS, skips[k]);
                    $display("[%t] disabled, beat %0d: W0 %08h W1 %08h SOLVES %0d SKIPS %0d", $realtime,
                             drive_index, w0, w1, solves[k], skips[k]);
                    if (w0 !== 32'h0 || w1 !== 32'h0)
                        fail($sformatf("coefficients W0 %08h W1 %08h while the block is disabled", w0, w1));
                end
                if (solves[1] !== solves[0] || skips[1] !== skips[0])
                    fail($sformatf("SOLVES %0d to %0d and SKIPS %0d to %0d while the block is disabled",
                                   solves[0], solves[1], skips[0], skips[1]));
            end
        join

        // MIN_SLOTS above 32 never solves, so case workload passes with zero coefficients
        start_case("workload");
        config_write(ADDR_MIN_SLOTS, 32'd33);
        #1000.0;
        $display("[%t] stream workload with MIN_SLOTS 33 against the zero-coefficient reference", $realtime);
        stream_restart(0, 0, 1'b1);
        stream_beats(0, case_beats - 1);
        drain_own("workload with MIN_SLOTS 33");
        repeat (4000) @(posedge clk);
        apb_expect(ADDR_W0, 32'h0, "W0 with MIN_SLOTS 33");
        apb_expect(ADDR_W1, 32'h0, "W1 with MIN_SLOTS 33");
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES with MIN_SLOTS 33");
        apb_expect(ADDR_SKIPS, regs_mem[2] + regs_mem[3], "SKIPS with MIN_SLOTS 33, one for every pass");
        apb_expect(ADDR_ABANDONED, regs_mem[4], "ABANDONED with MIN_SLOTS 33");
        apb_expect(ADDR_SLOT_MASK, regs_mem[5], "SLOT_MASK with MIN_SLOTS 33");

        // Fill all 32 slots with short frames, each carrying a pair in its
        // header. Every pass is cut by the next start of frame except the
        // last of a batch, which ends in the idle time and fails the floor.
        // Both polarizations carry the same chips and every pair the same
        // phases, so that a solve over these slots gives exactly 1.0 for W0 and W1.
        $display("[%t] 33 short frames through every slot, after a reset", $realtime);
        reset_both();
        config_write(ADDR_CODE, setup_value(ADDR_CODE, 32'h0));
        config_write(ADDR_CTRL, 32'h1);
        config_write(ADDR_MIN_SLOTS, 32'd1);
        config_write(ADDR_FLOOR, 32'hFFFF_FFFF);
        #1000.0;
        stream_restart(0, 0, 1'b1);
        for (int frame = 0; frame < 20; frame++)
            add_frame_pair(0, 1024 + 96, 1'b1, 128, SLOT_PAIR, 1);
        send_own();
        drain_own("20 short frames");
        repeat (3000) @(posedge clk);
        apb_expect(ADDR_SLOT_MASK, 32'h000F_FFFF, "SLOT_MASK after 20 frames");
        apb_expect(ADDR_ABANDONED, 32'd19, "ABANDONED after 20 frames");
        apb_expect(ADDR_SKIPS, 32'd1, "SKIPS after 20 frames");
        for (int frame = 20; frame < 33; frame++)
            add_frame_pair(0, 1024 + 96, 1'b1, 128, SLOT_PAIR, 1);
        send_own();
        drain_own("33 short frames");
        repeat (3000) @(posedge clk);
        apb_expect(ADDR_SLOT_MASK, 32'hFFFF_FFFF, "SLOT_MASK after 33 frames");
        apb_expect(ADDR_ABANDONED, 32'd31, "ABANDONED after 33 frames");
        apb_expect(ADDR_SKIPS, 32'd2, "SKIPS after 33 frames");
        apb_expect(ADDR_SOLVES, 32'd0, "SOLVES after 33 frames");
        apb_expect(ADDR_W0, 32'h0, "W0 after 33 frames");

        // Pass over all 32 valid slots: MIN_SLOTS 33 skips it, 32 solves it
        $display("[%t] passes over 32 valid slots with MIN_SLOTS 33, then 32", $realtime);
        config_write(ADDR_MIN_SLOTS, 32'd33);
        config_write(ADDR_FLOOR, 32'h10);
        #1000.0;
        add_frame_pair(0, 1024 + 96, 1'b1, 128, SLOT_PAIR, 1);
        send_own();
        drain_own("pass over 32 slots with MIN_SLOTS 33");
        repeat (3000) @(posedge clk);
        apb_expect(ADDR_SKIPS, 32'd3, "SKIPS after a pass over 32 slots with MIN_SLOTS 33");
        apb_expect(ADDR_SOLVES, 32'd0, "SOLVES after a pass over 32 slots with MIN_SLOTS 33");
        config_write(ADDR_MIN_SLOTS, 32'd32);
        #1000.0;
        add_frame_pair(0, 1024 + 96, 1'b1, 128, SLOT_PAIR, 1);
        send_own();
        drain_own("pass over 32 slots with MIN_SLOTS 32");
        repeat (3000) @(posedge clk);
        apb_expect(ADDR_SLOT_MASK, 32'hFFFF_FFFF, "SLOT_MASK after the solve over 32 slots");
        apb_expect(ADDR_SOLVES, 32'd1, "SOLVES after a pass over 32 slots with MIN_SLOTS 32");
        apb_expect(ADDR_SKIPS, 32'd3, "SKIPS after the solve over 32 slots");
        apb_expect(ADDR_ABANDONED, 32'd31, "ABANDONED after the solve over 32 slots");
        apb_expect(ADDR_W0, 32'h0, "W0 with the solve pending");

        // Frames after the solve must use W0 = W1 = 1.0
        ref_weight = 1;
        short_frames("unit coefficients from the solve over 32 slots");
        ref_weight = 0;
        apb_expect(ADDR_W0, 32'h0000_4000, "W0 from the solve over 32 slots");
        apb_expect(ADDR_W1, 32'h0000_4000, "W1 from the solve over 32 slots");

        // Opposite polarizations at frame phase 0 solve to exactly -1.0, which
        // the division reaches with its remainder at 0 and a negative numerator
        $display("[%t] one frame of opposite polarizations after a reset, MIN_SLOTS 1", $realtime);
        reset_both();
        config_write(ADDR_CODE, setup_value(ADDR_CODE, 32'h0));
        config_write(ADDR_CTRL, 32'h1);
        config_write(ADDR_MIN_SLOTS, 32'd1);
        config_write(ADDR_FLOOR, 32'h10);
        #1000.0;
        stream_restart(0, 0, 1'b1);
        add_frame_pair(0, 1024 + 96, 1'b1, 128, 32'h0, -1);
        send_own();
        drain_own("frame of opposite polarizations");
        repeat (3000) @(posedge clk);
        apb_expect(ADDR_SOLVES, 32'd1, "SOLVES after the frame of opposite polarizations");
        apb_expect(ADDR_W0, 32'h0, "W0 with the solve of opposite polarizations pending");
        ref_weight = -1;
        short_frames("coefficients of -1.0 from opposite polarizations");
        ref_weight = 0;
        apb_expect(ADDR_W0, 32'h0000_C000, "W0 from opposite polarizations");
        apb_expect(ADDR_W1, 32'h0000_C000, "W1 from opposite polarizations");

        // Move the next start of frame across the solve end, one beat at a time
        // near it, so that one trial has the start reach the multiply stage in
        // the solve's last cycle
        solve_race_search();
    endtask

    // One solve against the next start of frame. A pilot write first clears the
    // mask, so the pass sees only frame 0, whose polarizations give the weight
    // polarity. Frame 1 starts tail beats after its header and may take the old
    // or the new weight. Frame 2 starts 200 beats later, after any solve has
    // ended, and must take the new one.
    int race_weight;

    task automatic solve_race(input int tail, input int polarity, output bit took_new);
        int choice;
        apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
        #200.0;
        stream_restart(0, 0, 1'b1);
        weight_plan[0] = race_weight;
        weight_plan[1] = race_weight;
        weight_plan_alt[1] = polarity;
        weight_plan[2] = polarity;
        add_frame_pair(0, 1024 + tail * L, 1'b1, 128, 32'h0, polarity);
        add_frame(0, 200 * L, 1'b1);
        add_frame(0, 40, 1'b1);
        send_own();
        drain_own($sformatf("solve against a start of frame %0d beats after the header", tail));
        choice = frame_choice.exists(1) ? frame_choice[1] : 0;
        if (choice == 0)
            fail($sformatf("frame after the solve, %0d beats after the header, matches neither weight", tail));
        took_new = (choice == 2);
        race_weight = polarity;
        $display("[%t] start of frame %0d beats after the header: %0s weight", $realtime, tail,
                 took_new ? "new" : "old");
    endtask

    // Find the last tail whose frame keeps the old weight, between a start just
    // after the pass end and one well after the solve
    task automatic solve_race_search;
        int  low = 2100;
        int  high = 2300;
        int  polarity = 1;
        bit  took_new;
        race_weight = -1;
        $display("[%t] solve against a start of frame, tails %0d to %0d beats", $realtime, low, high);
        solve_race(low, polarity, took_new);
        if (took_new) fail($sformatf("start of frame %0d beats after the header already takes the new weight", low));
        polarity = -polarity;
        solve_race(high, polarity, took_new);
        if (!took_new) fail($sformatf("start of frame %0d beats after the header still takes the old weight", high));
        while (high - low > 1) begin
            int middle = (low + high) / 2;
            polarity = -polarity;
            solve_race(middle, polarity, took_new);
            if (took_new) high = middle;
            else low = middle;
        end
        $display("[%t] last start of frame with the old weight: %0d beats after the header", $realtime, low);
    endtask

    // Core reset at a phase after a rising clock edge, in mid-traffic
    task automatic core_reset_in_traffic(input int beat, input real phase, input int hold, input int access);
        logic [31:0] data;
        logic [31:0] old_word;
        bit error;
        bit done;
        int word = 40 + access;

        $display("[%t] stream %0s until beat %0d, then core reset %0.1f ns after a clock edge", $realtime,
                 case_name, beat, phase);
        stream_restart(case_expected, case_expected, 1'b0);
        measure_latency = 1'b0;
        fork
            stream_beats(0, case_beats - 1);
            begin
                wait (drive_index >= beat);
                @(posedge clk);
                #(phase);
                rst_n = 1'b0;
                stream_abort = 1'b1;
            end
        join
        checking = 1'b0;

        // Keep offering a beat through the reset
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        repeat (hold) @(posedge clk);
        if (out_count > case_expected) fail("more output beats than expected before the reset");

        // Release, then access a core register in the first APB cycle
        @(posedge apb_pclk);
        #1.0;
        rst_n = 1'b1;
        old_word = pilot_mem[word];
        case (access)
            0: apb_access(1'b0, ADDR_SOLVES, 32'h0, data, error, done);
            1: apb_access(1'b1, ADDR_PILOT + 12'(4 * word), ~old_word, data, error, done);
            2: apb_access(1'b0, ADDR_W0, 32'h0, data, error, done);
            default: apb_access(1'b0, ADDR_SLOT_MASK, 32'h0, data, error, done);
        endcase
        $display("[%t] access %0d in the first cycle after the core reset: pslverr %0d, data %08h", $realtime,
                 access, error, data);
        if (!done) fail("APB access after the core reset did not complete");
        if (access != 1 && !error && data !== 32'h0)
            fail($sformatf("core register reads %08h after the core reset, expected 0", data));
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        #1500.0;

        // The write happened exactly when no error was given
        if (access == 1) begin
            apb_read(ADDR_PILOT + 12'(4 * word), data);
            if (data !== (error ? old_word : ~old_word))
                fail($sformatf("pilot word %0d reads %08h after a write in the first cycle after the core reset with pslverr %0d",
                               word, data, error));
            apb_write(ADDR_PILOT + 12'(4 * word), old_word);
        end
    endtask

    // Read a pilot word in the first access that the core carries out after its reset
    task automatic pilot_after_reset(input int word, output logic [31:0] data);
        bit error;
        bit done;
        for (int tries = 0; tries < 100; tries++) begin
            apb_access(1'b0, ADDR_PILOT + 12'(4 * word), 32'h0, data, error, done);
            if (!done) fail($sformatf("read of pilot word %0d after a core reset did not complete", word));
            if (!error) return;
        end
        abort($sformatf("pilot word %0d still reads with pslverr 100 accesses after a core reset", word));
    endtask

    // Core reset around a pilot access: lead > 0 puts the reset that many APB
    // cycles ahead of the setup phase, otherwise it falls offset ns after the setup edge.
    task automatic core_reset_pilot_access(input bit write, input int lead, input real offset, input int word);
        logic [31:0] data;
        logic [31:0] first_read;
        logic [31:0] old_word;
        bit error;
        bit done;
        old_word = pilot_mem[word];
        if (lead > 0) begin
            @(posedge apb_pclk);
            #2.0;
            rst_n = 1'b0;
            repeat (lead - 1) @(posedge apb_pclk);
        end
        fork
            apb_access(write, ADDR_PILOT + 12'(4 * word), ~old_word, data, error, done);
            begin
                if (lead == 0) begin
                    @(posedge apb_psel);
                    #(10.0 + offset);
                    rst_n = 1'b0;
                end
                repeat (12) @(posedge clk);
                #0.4;
                rst_n = 1'b1;
            end
        join
        if (lead > 0)
            $display("[%t] pilot %0s with the core reset low %0d APB cycles before it: done %0d, pslverr %0d", $realtime,
                     write ? "write" : "read", lead, done, error);
        else
            $display("[%t] pilot %0s with the core reset %0.0f ns after its setup edge: done %0d, pslverr %0d", $realtime,
                     write ? "write" : "read", offset, done, error);
        if (!done) fail("pilot access under core reset did not complete");
        if (lead >= 3 && !error)
            fail($sformatf("pilot %0s during a core reset completed without pslverr", write ? "write" : "read"));
        if (!write && !error && data !== old_word)
            fail($sformatf("pilot read under core reset returned %08h without pslverr, word holds %08h", data, old_word));

        // Read the word as soon as the core answers again
        pilot_after_reset(word, first_read);

        // A write given pslverr may have been carried out before the reset took
        // the core, except when the reset came first, and must not be replayed
        if (write && !error && first_read !== ~old_word)
            fail($sformatf("pilot word %0d reads %08h after a write under core reset completed without pslverr (old %08h)",
                           word, first_read, old_word));
        if (write && error && lead >= 3 && first_read !== old_word)
            fail($sformatf("pilot word %0d reads %08h after a write issued during a core reset (old %08h)", word,
                           first_read, old_word));
        if (write && error && first_read !== old_word && first_read !== ~old_word)
            fail($sformatf("pilot word %0d reads %08h after an aborted write (old %08h)", word, first_read, old_word));
        if (!write && first_read !== old_word)
            fail($sformatf("pilot word %0d changed to %08h by a read under core reset", word, first_read));
        #2000.0;
        apb_read(ADDR_PILOT + 12'(4 * word), data);
        if (data !== first_read)
            fail($sformatf("pilot word %0d changed from %08h to %08h after the core reset", word, first_read, data));
        if (write)
            $display("[%t] pilot word %0d after the reset: %0s", $realtime, word,
                     data === old_word ? "old value" : "written");
        if (data !== old_word) apb_write(ADDR_PILOT + 12'(4 * word), old_word);
    endtask


    task automatic test_core_reset;
        logic [31:0] data;
        bit error;
        bit done;
        real scale;
        start_case("workload");
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        scale = clk_period / 8.695;

        // Resets in mid-traffic at four phases of the clock, in headers and in passes
        core_reset_in_traffic(frame_start_beat(0) + 600 / L, 0.7 * scale, 12, 0);
        #1000.0;
        core_reset_in_traffic(frame_start_beat(0) + HEADER_BEATS + 788, 2.9 * scale, 9, 1);
        #1000.0;
        core_reset_in_traffic(frame_start_beat(1) + 800 / L, 5.1 * scale, 30, 2);
        #1000.0;
        core_reset_in_traffic(frame_start_beat(1) + HEADER_BEATS + 1688, 7.9 * scale, 10, 3);
        #1000.0;

        // Whole case after the resets
        run_case(1'b0);

        // Short pulse between two APB edges, with a core read pending
        $display("[%t] core reset pulse of 17.4 ns between two APB clock edges", $realtime);
        fork
            apb_access(1'b0, ADDR_W1, 32'h0, data, error, done);
            begin
                @(posedge apb_psel);
                @(posedge apb_pclk);
                #1.3;
                rst_n = 1'b0;
                #17.4;
                rst_n = 1'b1;
            end
        join
        if (!done) fail("APB access across the core reset pulse did not complete");
        $display("[%t] read across the pulse: pslverr %0d, data %08h", $realtime, error, data);
        apb_access(1'b0, ADDR_SOLVES, 32'h0, data, error, done);
        if (!done) fail("APB access after the core reset pulse did not complete");
        #1500.0;
        apb_expect(ADDR_W0, 32'h0, "coefficient after the core reset pulse");
        apb_expect(ADDR_SOLVES, 32'h0, "solve count after the core reset pulse");
        run_case(1'b0);

        // Resets against pending pilot accesses
        core_reset_pilot_access(1'b1, 3, 0.0, 101);
        core_reset_pilot_access(1'b1, 1, 0.0, 102);
        core_reset_pilot_access(1'b1, 0, 5.0, 103);
        core_reset_pilot_access(1'b1, 0, 25.0, 104);
        core_reset_pilot_access(1'b1, 0, 45.0, 105);
        core_reset_pilot_access(1'b0, 3, 0.0, 106);
        core_reset_pilot_access(1'b0, 0, 5.0, 107);
        core_reset_pilot_access(1'b0, 0, 25.0, 108);

        // Configuration written while the core is in reset
        $display("[%t] CODE written during a core reset", $realtime);
        @(posedge clk);
        #2.0;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        config_write(ADDR_CODE, 32'h5);
        repeat (30) @(posedge clk);
        #2.0;
        rst_n = 1'b1;
        #1500.0;
        short_frames("CODE 0101 written during a core reset");

        // Frames from the first cycle after a core reset: leading frames may be
        // dropped until the configuration arrives, and none may take the defaults
        $display("[%t] frames sent from the release of a core reset, with CODE 1011", $realtime);
        config_write(ADDR_CODE, 32'hB);
        #1000.0;
        @(posedge clk);
        #3.0;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #2.0;
        rst_n = 1'b1;
        stream_restart(0, 0, 1'b1);
        droppable_frames = 20;
        for (int frame = 0; frame < 30; frame++)
            add_frame(frame % 3, 16, 1'b1);
        send_own();
        drain_own("frames after a core reset");
        $display("[%t] %0d leading frames dropped after the core reset", $realtime, frames_dropped);
        apb_expect(ADDR_W0, 32'h0, "W0 after frames without carrier pairs");
    endtask

    // APB reset alone, released just after a rising edge of apb_pclk
    task automatic apb_reset_pulse(input int cycles);
        @(posedge apb_pclk);
        #4.0;
        apb_presetn = 1'b0;
        repeat (cycles) @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b1;
        reference_code(4'h0, $realtime - 20.0 * cycles, $realtime + 1000.0);
    endtask

    // Short frames at spreading factors 1, 2 and 4 with the code in force
    task automatic short_frames(input string what);
        stream_restart(0, 0, 1'b1);
        add_frame(0, 40, 1'b1);
        add_frame(1, 80, 1'b1);
        add_frame(2, 40, 1'b1);
        send_own();
        drain_own(what);
    endtask

    task automatic test_apb_reset;
        int reset_beat;
        int limit;
        logic [31:0] data;
        logic [31:0] first_read;
        logic [31:0] old_word;
        bit error;
        bit done;

        // Default configuration after an APB reset in traffic: frames from the next start pass unchanged
        start_case("workload");
        code_old = setup_value(ADDR_CODE, 32'h0);
        code_new = code_old;
        reset_beat = frame_start_beat(3) + 200 / L;
        limit = frame_start_output(4);
        if (reset_beat < 100 || limit >= case_expected) abort("case workload has fewer than five frames");
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        $display("[%t] stream workload with an APB reset at beat %0d; case file up to output beat %0d", $realtime,
                 reset_beat, limit);
        stream_restart(limit, limit, 1'b1);
        fork
            stream_beats(0, case_beats - 1);
            begin
                wait (drive_index >= reset_beat);
                config_write(ADDR_FLOOR, setup_value(ADDR_FLOOR, 32'h10));
                apb_reset_pulse(3);
            end
        join
        drain_own("workload after an APB reset");
        apb_expect(ADDR_W0, 32'h0, "W0 with the default configuration");
        apb_expect(ADDR_W1, 32'h0, "W1 with the default configuration");
        apb_expect(ADDR_CTRL, 32'h0, "CTRL after the APB reset");

        // One configuration write, then an APB reset
        config_write(ADDR_CODE, 32'h6);
        #1000.0;
        short_frames("code 6 after one write");
        apb_reset_pulse(2);
        #1000.0;
        short_frames("defaults after one write and an APB reset");

        // Two configuration writes, then an APB reset
        config_write(ADDR_CODE, 32'h9);
        config_write(ADDR_MIN_SLOTS, 32'h4);
        #1000.0;
        short_frames("code 9 after two writes");
        apb_reset_pulse(2);
        #1000.0;
        short_frames("defaults after two writes and an APB reset");
        apb_expect(ADDR_MIN_SLOTS, 32'h8, "MIN_SLOTS after the APB reset");

        // APB reset with a pilot write pending, then a write in the first cycle after it
        $display("[%t] APB reset with a pilot write pending", $realtime);
        old_word = pilot_mem[200];
        apb_drop_on_reset = 1'b1;
        fork
            apb_access(1'b1, ADDR_PILOT + 12'(4 * 200), ~old_word, data, error, done);
            begin
                @(posedge apb_psel);
                @(posedge apb_pclk);
                @(posedge apb_pclk);
                #2.0;
                apb_presetn = 1'b0;
            end
        join
        apb_drop_on_reset = 1'b0;
        $display("[%t] pending pilot write: done %0d, pslverr %0d", $realtime, done, error);
        repeat (3) @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b1;
        config_write(ADDR_CODE, 32'h3);
        $display("[%t] CODE write in the first cycle after the APB reset: %0d wait states", $realtime, apb_last_waits);
        apb_expect(ADDR_CODE, 32'h3, "CODE written in the first cycle after the APB reset");
        apb_read(ADDR_PILOT + 12'(4 * 200), first_read);
        #1000.0;
        short_frames("code 3 written in the first cycle after an APB reset");
        #4000.0;
        apb_read(ADDR_PILOT + 12'(4 * 200), data);
        $display("[%t] pilot word 200 after the APB reset: %08h, later %08h (old %08h)", $realtime, first_read,
                 data, old_word);
        if (first_read !== old_word && first_read !== ~old_word)
            fail($sformatf("pilot word 200 reads %08h after an aborted write", first_read));
        if (data !== first_read)
            fail($sformatf("pilot word 200 changed from %08h to %08h after the APB reset", first_read, data));
        if (data !== old_word) apb_write(ADDR_PILOT + 12'(4 * 200), old_word);

        // Core register read in the first cycle after an APB reset, which keeps the core's counters
        apb_read(ADDR_SOLVES, data);
        apb_reset_pulse(2);
        apb_expect(ADDR_SOLVES, data, "SOLVES read in the first cycle after the APB reset");

        // Access issued as the APB reset falls must complete, before or after the release
        $display("[%t] APB read issued as the APB reset falls", $realtime);
        apb_drop_on_reset = 1'b0;
        fork
            apb_access(1'b0, ADDR_CODE, 32'h0, data, error, done);
            begin
                @(posedge apb_psel);
                #8.0;
                apb_presetn = 1'b0;
                reference_code(4'h0, $realtime, $realtime + 1000.0);
                repeat (8) @(posedge apb_pclk);
                #1.0;
                apb_presetn = 1'b1;
            end
        join
        $display("[%t] read issued as the reset fell: done %0d, pslverr %0d, data %08h", $realtime, done, error, data);
        if (!done) fail("APB access issued as the APB reset fell did not complete");
        #1000.0;

        // Access straddling the release
        $display("[%t] APB read straddling the release of the APB reset", $realtime);
        apb_drop_on_reset = 1'b0;
        @(posedge apb_pclk);
        #4.0;
        apb_presetn = 1'b0;
        reference_code(4'h0, $realtime, $realtime + 1000.0);
        repeat (6) @(posedge apb_pclk);
        fork
            apb_access(1'b0, ADDR_MIN_SLOTS, 32'h0, data, error, done);
            begin
                @(posedge apb_penable);
                repeat (2) @(posedge apb_pclk);
                #1.0;
                apb_presetn = 1'b1;
            end
        join
        $display("[%t] straddling read: done %0d, pslverr %0d, data %08h", $realtime, done, error, data);
        if (!done) fail("APB access straddling the reset release did not complete");
        if (done && !error && data !== 32'h8)
            fail($sformatf("MIN_SLOTS read straddling the reset release gives %08h", data));
        apb_expect(ADDR_CODE, 32'h0, "CODE after the straddling access");
        #1000.0;
        short_frames("defaults after the straddling access");

        // Read back to back as the APB reset falls, at each phase of a
        // transfer, so that apb_pready would be high in the edges where it must clear
        for (int phase = 0; phase < 3; phase++) begin
            $display("[%t] APB reads back to back, APB reset %0d cycles into a transfer", $realtime, phase + 1);
            fork
                for (int i = 0; i < 6; i++) begin
                    apb_access(1'b0, ADDR_FLOOR, 32'h0, data, error, done);
                    if (!done || error)
                        fail($sformatf("read %0d around an APB reset: done %0d, pslverr %0d", i, done, error));
                end
                begin
                    @(posedge apb_penable);
                    repeat (phase + 1) @(posedge apb_pclk);
                    #2.0;
                    apb_presetn = 1'b0;
                    reference_code(4'h0, $realtime, $realtime + 1000.0);
                    repeat (8) @(posedge apb_pclk);
                    #1.0;
                    apb_presetn = 1'b1;
                end
            join
            #1000.0;
        end

        // In scan mode the reset pins act directly: a pulse must clear the
        // registers before the synchronizers could pass it
        $display("[%t] resets in scan mode", $realtime);
        config_write(ADDR_CODE, 32'h5);
        apb_read(ADDR_SOLVES, data);
        if (data == 32'h0) fail("SOLVES is 0 before the scan mode resets, the check proves nothing");
        scan_mode = 1'b1;
        #100.0;
        @(posedge apb_pclk);
        #3.0;
        apb_presetn = 1'b0;
        rst_n = 1'b0;
        #30.0;
        apb_presetn = 1'b1;
        rst_n = 1'b1;
        #300.0;
        scan_mode = 1'b0;
        #300.0;
        apb_expect(ADDR_CODE, 32'h0, "CODE after an APB reset in scan mode");
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after a core reset in scan mode");
        reference_code(4'h0, $realtime - 700.0, $realtime + 1000.0);
        #1000.0;
        short_frames("defaults after resets in scan mode");
    endtask

    task automatic test_apb_map;
        logic [31:0] data;
        logic [31:0] prior [0:4];
        logic [31:0] later [0:4];
        logic [11:0] unmapped [0:4];
        bit error;
        bit done;
        int write_frame;
        int frame_beat;
        int frame_end;
        int limit;
        int reads;
        int clears;
        logic [31:0] solves_seen;

        load_case("workload");
        reset_both();

        // Reset values
        $display("[%t] reset values", $realtime);
        apb_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
        if (apb_last_waits != 0) fail("CTRL read had wait states");
        apb_expect(ADDR_CODE, 32'h0, "CODE reset value");
        apb_expect(ADDR_MIN_SLOTS, 32'h8, "MIN_SLOTS reset value");
        apb_expect(ADDR_FLOOR, 32'h10, "FLOOR reset value");
        if (apb_last_waits != 0) fail("FLOOR read had wait states");
        apb_expect(ADDR_SLOT_MASK, 32'h0, "SLOT_MASK reset value");
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES reset value");
        apb_expect(ADDR_SKIPS, 32'h0, "SKIPS reset value");
        apb_expect(ADDR_ABANDONED, 32'h0, "ABANDONED reset value");
        apb_expect(ADDR_W0, 32'h0, "W0 reset value");
        apb_expect(ADDR_W1, 32'h0, "W1 reset value");

        // Read and write fields
        $display("[%t] register fields", $realtime);
        apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
        apb_write(ADDR_CODE, 32'hFFFF_FFFF);
        apb_write(ADDR_MIN_SLOTS, 32'hFFFF_FFFF);
        apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
        apb_expect(ADDR_CTRL, 32'h1, "CTRL after writing ones");
        apb_expect(ADDR_CODE, 32'hF, "CODE after writing ones");
        apb_expect(ADDR_MIN_SLOTS, 32'h3F, "MIN_SLOTS after writing ones");
        apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR after writing ones");
        apb_write(ADDR_CODE + 12'h2, 32'h5A5A_5A5A);
        apb_expect(ADDR_CODE + 12'h3, 32'hA, "CODE with address bits 1 and 0 set");
        apb_write(ADDR_MIN_SLOTS, 32'h0000_0021);
        apb_expect(ADDR_MIN_SLOTS, 32'h21, "MIN_SLOTS after writing 33");
        apb_write(ADDR_CTRL, 32'h0);
        apb_write(ADDR_CODE, 32'h0);
        apb_write(ADDR_MIN_SLOTS, 32'h8);
        apb_write(ADDR_FLOOR, 32'h10);
        apb_expect(ADDR_CTRL, 32'h0, "CTRL after writing zero");
        apb_expect(ADDR_FLOOR, 32'h10, "FLOOR restored");

        // Read-only registers ignore writes
        apb_access(1'b1, ADDR_SLOT_MASK, 32'hFFFF_FFFF, data, error, done);
        apb_access(1'b1, ADDR_SOLVES, 32'hFFFF_FFFF, data, error, done);
        apb_access(1'b1, ADDR_SKIPS, 32'hFFFF_FFFF, data, error, done);
        apb_access(1'b1, ADDR_ABANDONED, 32'hFFFF_FFFF, data, error, done);
        apb_access(1'b1, ADDR_W0, 32'hFFFF_FFFF, data, error, done);
        apb_access(1'b1, ADDR_W1, 32'hFFFF_FFFF, data, error, done);
        if (!done) fail("write to a read-only register did not complete");
        apb_expect(ADDR_SLOT_MASK, 32'h0, "SLOT_MASK after a write");
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after a write");
        apb_expect(ADDR_SKIPS, 32'h0, "SKIPS after a write");
        apb_expect(ADDR_ABANDONED, 32'h0, "ABANDONED after a write");
        apb_expect(ADDR_W0, 32'h0, "W0 after a write");
        apb_expect(ADDR_W1, 32'h0, "W1 after a write");

        // Unmapped addresses read 0, ignore writes and give no error
        unmapped = '{12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC};
        for (int i = 0; i < 5; i++) begin
            apb_write(unmapped[i], 32'hFFFF_FFFF);
            apb_expect(unmapped[i], 32'h0, "unmapped address");
        end
        apb_expect(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");
        apb_expect(ADDR_CODE, 32'h0, "CODE after writes to unmapped addresses");

        // Pilot stores through the map
        $display("[%t] pilot pattern written and read back", $realtime);
        for (int i = 0; i < 512; i++)
            apb_write(ADDR_PILOT + 12'(4 * i), {16'(i * 40503 + 4660), 16'(i * 15471 ^ 23130)});
        for (int i = 0; i < 512; i++)
            apb_expect(ADDR_PILOT + 12'(4 * i), {16'(i * 40503 + 4660), 16'(i * 15471 ^ 23130)}, "pilot pattern");
        setup_case();
        for (int i = 0; i < 512; i += 7)
            apb_expect(ADDR_PILOT + 12'(4 * i), pilot_mem[i], "pilot word of the case");

        // Pilot reads during headers, then a pilot write during a header
        write_frame = 5;
        frame_beat = frame_start_beat(write_frame);
        frame_end = frame_start_beat(write_frame + 1);
        limit = frame_start_output(write_frame + 1);
        if (frame_beat < 0 || frame_end < 0) abort("case workload has fewer than seven frames");
        if (frame_end - frame_beat < HEADER_BEATS + 2448)
            abort("frames of case workload are too short for a pass to end before the next frame");
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        $display("[%t] stream workload: pilot reads in the headers of frames 0 to 3, pilot write in the header of frame %0d",
                 $realtime, write_frame);
        stream_restart(limit, case_expected, 1'b0);
        reads = 0;
        clears = 0;
        fork
            begin
                stream_beats(0, case_beats - 1);
                drain(case_expected);
            end
            begin
                for (int frame = 0; frame < 4; frame++) begin
                    int start = frame_start_beat(frame);
                    wait (drive_index >= start + 8);
                    while (drive_index < start + HEADER_BEATS - 12) begin
                        int word = $urandom_range(511);
                        apb_expect(ADDR_PILOT + 12'(4 * word), pilot_mem[word], "pilot read during a header");
                        reads++;
                    end
                end
                $display("[%t] %0d pilot reads during headers", $realtime, reads);

                // Same value, so the chips are unchanged, but the mask and the pass are not
                wait (drive_index >= frame_beat + 80 / L);
                apb_read(ADDR_W0, prior[0]);
                apb_read(ADDR_W1, prior[1]);
                apb_read(ADDR_SOLVES, prior[2]);
                apb_read(ADDR_SKIPS, prior[3]);
                apb_read(ADDR_SLOT_MASK, prior[4]);
                wait (drive_index >= frame_beat + 400 / L);
                apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
                $display("[%t] pilot write at beat %0d of frame %0d", $realtime, drive_index - frame_beat, write_frame);
                wait (drive_index >= frame_end - 150);
                apb_read(ADDR_W0, later[0]);
                apb_read(ADDR_W1, later[1]);
                apb_read(ADDR_SOLVES, later[2]);
                apb_read(ADDR_SKIPS, later[3]);
                apb_read(ADDR_SLOT_MASK, later[4]);
                $display("[%t] before the write: W0 %08h W1 %08h SOLVES %0d SKIPS %0d SLOT_MASK %08h", $realtime,
                         prior[0], prior[1], prior[2], prior[3], prior[4]);
                $display("[%t] end of frame:     W0 %08h W1 %08h SOLVES %0d SKIPS %0d SLOT_MASK %08h", $realtime,
                         later[0], later[1], later[2], later[3], later[4]);
                if (prior[4] == 32'h0) fail("SLOT_MASK is empty before the pilot write, the check proves nothing");
                if (later[4] !== 32'h0)
                    fail($sformatf("SLOT_MASK %08h after a pilot write during the header, expected 0", later[4]));
                if (later[0] !== prior[0] || later[1] !== prior[1])
                    fail("coefficients in use changed after a pilot write during the header");
                if (later[2] !== prior[2])
                    fail($sformatf("SOLVES went from %0d to %0d: the pass after a pilot write had no valid slot",
                                   prior[2], later[2]));
                if (later[3] !== prior[3] + 1)
                    fail($sformatf("SKIPS went from %0d to %0d, expected one skip for the pass without valid slots",
                                   prior[3], later[3]));

                // Clear writes around the solve of the next frame
                wait (drive_index >= frame_end + HEADER_BEATS + 1788 || drive_index >= case_beats - 1);
                while (drive_index < frame_end + HEADER_BEATS + 2388 && drive_index < case_beats - 1) begin
                    apb_write(ADDR_CLEAR, 32'h1);
                    apb_read(ADDR_SOLVES, solves_seen);
                    clears++;
                    if (solves_seen > 1) fail($sformatf("SOLVES reads %0d right after CLEAR", solves_seen));
                end
                $display("[%t] %0d clears around a solve, SOLVES last read %0d", $realtime, clears, solves_seen);
            end
        join

        // Clear only with bit 0
        apb_read(ADDR_W0, prior[0]);
        apb_read(ADDR_SOLVES, prior[2]);
        apb_read(ADDR_SKIPS, prior[3]);
        apb_read(ADDR_ABANDONED, prior[4]);
        $display("[%t] counters: SOLVES %0d SKIPS %0d ABANDONED %0d", $realtime, prior[2], prior[3], prior[4]);
        apb_write(ADDR_CLEAR, 32'hFFFF_FFFE);
        apb_expect(ADDR_SOLVES, prior[2], "SOLVES after CLEAR without bit 0");
        apb_expect(ADDR_SKIPS, prior[3], "SKIPS after CLEAR without bit 0");
        apb_write(ADDR_CLEAR, 32'h1);
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after CLEAR");
        apb_expect(ADDR_SKIPS, 32'h0, "SKIPS after CLEAR");
        apb_expect(ADDR_ABANDONED, 32'h0, "ABANDONED after CLEAR");
        apb_expect(ADDR_W0, prior[0], "W0 after CLEAR");
        if (prior[2] == 32'h0 && prior[3] == 32'h0) fail("counters were 0 before CLEAR, the check proves nothing");

        clear_race();

        // Scan shift with a pilot write on the bus must leave the pilot stores
        // alone. The bus is driven blind because the logic shifts, and the
        // ports are not judged until both resets have followed: in a netlist
        // with chains every flip-flop shifts.
        $display("[%t] scan shift with a pilot write on the bus", $realtime);
        scan_test = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        @(negedge apb_pclk);
        apb_paddr = ADDR_PILOT + 12'(4 * 33);
        apb_pwdata = ~pilot_mem[33];
        apb_pwrite = 1'b1;
        apb_psel = 1'b1;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        for (int i = 0; i < 60; i++) begin
            @(negedge clk);
            scan_in = 8'($urandom);
        end
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        repeat (20) @(negedge clk);

        // Leave scan test in the interface specification's order
        $display("[%t] leave scan test under both resets", $realtime);
        scan_en = 1'b0;
        scan_in = 8'h0;
        @(negedge clk);
        initial_reset_done = 1'b0;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (8) @(posedge clk);
        repeat (8) @(posedge apb_pclk);
        @(negedge clk);
        scan_mode = 1'b0;

        // Release as reset_both does
        @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b1;
        @(posedge clk);
        #1.5;
        rst_n = 1'b1;
        initial_reset_done = 1'b1;
        repeat (40) @(posedge clk);
        scan_test = 1'b0;

        for (int i = 0; i < 512; i++)
            apb_expect(ADDR_PILOT + 12'(4 * i), pilot_mem[i], "pilot word after scan shift");
    endtask

    // CLEAR swept across an ABANDONED increment, one beat at a time. Every
    // frame cuts the pass of the one before, and the count is at least 1
    // before each CLEAR, so a result other than 0 or 1 shows an increment that
    // survived a CLEAR in its own cycle.
    localparam int CLEAR_TRIALS = 24;

    task automatic clear_race;
        int frame_beats = (1024 + 60 + L - 1) / L;
        int zeros = 0;
        int ones = 0;
        logic [31:0] count_before;
        logic [31:0] count_after;

        $display("[%t] CLEAR against an abandoned pass, %0d trials", $realtime, CLEAR_TRIALS);
        reset_both();
        config_write(ADDR_CTRL, 32'h1);
        config_write(ADDR_MIN_SLOTS, 32'd33);
        #1000.0;
        stream_restart(0, 0, 1'b1);
        for (int frame = 0; frame <= 2 * CLEAR_TRIALS; frame++)
            add_frame_pair(0, 1024 + 60, 1'b1, 128, 32'h0, 0);
        fork
            begin
                send_own();
                drain_own("frames for the CLEAR trials");
            end
            for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
                int aimed = (2 * trial + 2) * frame_beats;
                wait (drive_index >= aimed - frame_beats + 100 / L);
                apb_read(ADDR_ABANDONED, count_before);
                wait (drive_index >= aimed - trial);
                apb_write(ADDR_CLEAR, 32'h1);
                wait (drive_index >= aimed + 100 / L);
                apb_read(ADDR_ABANDONED, count_after);
                if (count_before == 32'h0)
                    fail($sformatf("CLEAR trial %0d: ABANDONED is 0 before the CLEAR, the check proves nothing", trial));
                if (count_after > 32'h1)
                    fail($sformatf("CLEAR trial %0d, %0d beats before a start of frame: ABANDONED went from %0d to %0d",
                                   trial, trial, count_before, count_after));
                if (count_after == 32'h0) zeros++;
                if (count_after == 32'h1) ones++;
            end
        join
        $display("[%t] CLEAR trials: %0d counted the abandon after the CLEAR, %0d did not", $realtime, ones, zeros);
        if (zeros == 0 || ones == 0)
            fail("CLEAR trials did not cross the ABANDONED increment");
        apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after the CLEAR trials");
    endtask

    // Configuration racing a start of frame, and frames the interface treats specially
    task automatic test_edges;
        logic [3:0] codes [0:3];
        int trials;
        int took_new;
        int took_old;

        reset_both();
        code_old = 4'h0;
        code_new = 4'h0;
        code_from = 0.0;
        code_sure = 0.0;
        config_write(ADDR_CODE, 32'h6);
        #1000.0;
        source_options(0, 0, 1);
        ready_mode = READY_HIGH;
        stream_restart(0, 0, 1'b1);
        measure_latency = 1'b1;

        // Beats ahead of the first start of frame are dropped
        $display("[%t] beats before the first start of frame, starts in mid-symbol, spreading factor code 3", $realtime);
        add_frame(0, 14, 1'b0);
        add_frame(0, 40, 1'b1);
        add_frame(2, 18, 1'b1);
        add_frame(3, 24, 1'b1);
        add_frame(1, 20, 1'b1);
        add_frame(3, 10, 1'b1);
        add_frame(2, 1200, 1'b1);
        add_frame(0, 12, 1'b1);
        add_frame(3, 14, 1'b1);
        add_frame(1, 6, 1'b1);
        send_own();

        // Code writes completing 0 to 80 cycles before a start of frame
        codes = '{4'h9, 4'h6, 4'hA, 4'h5};
        trials = 0;
        for (int delay = 0; delay <= 80; delay += (delay < 24) ? 1 : 4) begin
            #700.0;
            config_write(ADDR_CODE, {28'h0, codes[trials % 4]});
            repeat (delay) @(negedge clk);
            add_frame(1, 12, 1'b1);
            send_own();
            trials++;
        end
        drain_own("edges");
        took_new = 0;
        took_old = 0;
        foreach (frame_choice[frame]) begin
            if (frame_choice[frame] == 2) took_new++;
            if (frame_choice[frame] == 1) took_old++;
        end
        $display("[%t] %0d code writes against a start of frame: %0d frames took the new code, %0d the old one, the rest had no choice",
                 $realtime, trials, took_new, took_old);
        if (latency_samples > 0)
            $display("[%t] worst latency %0d cycles", $realtime, latency_worst);
        if (latency_worst > 8) fail($sformatf("latency %0d cycles, above 8", latency_worst));

        config_race();
    endtask

    // CTRL written, then a frame sent 0 to 80 cycles after a CODE write starts.
    // A frame that takes the new CODE must also be disabled, so its pass never
    // starts and the next start of frame abandons nothing.
    task automatic config_race;
        int took_new = 0;
        int took_old = 0;
        logic [31:0] count_before;
        logic [31:0] count_after;

        $display("[%t] frames 0 to 80 cycles after CTRL 0 and a CODE write", $realtime);
        config_write(ADDR_MIN_SLOTS, 32'd33);
        for (int delay = 0; delay <= 80; delay += (delay < 40) ? 2 : 8) begin
            int choice;
            config_write(ADDR_CTRL, 32'h1);
            config_write(ADDR_CODE, 32'h3);
            #1000.0;
            apb_read(ADDR_ABANDONED, count_before);
            stream_restart(0, 0, 1'b1);
            add_frame_pair(0, 1024 + 60, 1'b1, 128, 32'h0, 0);
            add_frame(0, 40, 1'b1);
            config_write(ADDR_CTRL, 32'h0);

            // Tell the reference before the write starts, since the frame can
            // start before the write completes
            reference_code(4'hC, $realtime, $realtime + 2000.0);
            fork
                config_write(ADDR_CODE, 32'hC);
                begin
                    repeat (delay) @(negedge clk);
                    send_own();
                end
            join
            drain_own($sformatf("frame %0d cycles after CTRL 0 and CODE", delay));
            apb_read(ADDR_ABANDONED, count_after);

            // A frame past the settling time of the write has the new code alone
            choice = frame_choice.exists(0) ? frame_choice[0] : 2;
            if (count_after - count_before > 1)
                fail($sformatf("ABANDONED went from %0d to %0d over one frame", count_before, count_after));
            if (choice == 2 && count_after != count_before)
                fail($sformatf("frame %0d cycles after CTRL 0 and CODE took the new CODE but ran a pass", delay));
            if (choice == 2 && count_after == count_before) took_new++;
            if (choice == 1 && count_after == count_before + 1) took_old++;
        end
        $display("[%t] %0d frames took the new copy, disabled, %0d the old one, enabled", $realtime, took_new, took_old);
        if (took_new == 0 || took_old == 0)
            fail("CTRL and CODE writes did not cross a start of frame");
    endtask

    // Spreading factor 1 after reset, then 4, a coefficient update, then 1, with
    // valid gaps so that the lanes fall idle between symbols
    task automatic test_gating;
        start_case("spreading");
        if (!case_flags[0]) abort("case spreading does not allow stalls");
        source_options(40, 10, 12);
        ready_mode = READY_HIGH;
        run_case(1'b0);
    endtask

    // Run selection

    initial begin
        failures = 0;
        beat_failures = 0;
        first_failure = "";
        initial_reset_done = 1'b0;
        apb_busy = 1'b0;
        apb_drop_on_reset = 1'b0;
        apb_last_waits = 0;
        cycle = 0;
        checking = 1'b0;
        measure_latency = 1'b0;
        case_done = 1'b0;
        out_count = 0;
        in_count = 0;
        in_accepted = 1'b0;
        drive_index = 0;
        stream_abort = 1'b0;
        own_beats = 0;
        own_pairs = 0;
        ready_mode = READY_HIGH;
        ready_low_percent = 30;
        ready_burst_left = 0;
        sweep_cycle = 0;
        sweep_done = 1'b0;
        sweep_start_beat = 0;
        sweep_windows = 0;
        previous_known = 1'b0;
        previous_valid = 1'b0;
        previous_ready = 1'b0;
        previous_word = '0;
        core_reset_edges = 0;
        apb_reset_edges = 0;
        core_quiet = 0;
        reference_notes = 0;
        ref_weight = 0;
        code_old = 4'h0;
        code_new = 4'h0;
        code_from = 0.0;
        code_sure = 0.0;
        source_options(0, 0, 1);
        reference_restart();
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        drive_idle();
        #1;
        $display("[%t] run %0s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, clk_period);

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "spreading":    test_plain("spreading", 1'b1);
            "carrier":      test_carrier();
            "guards":       test_guards();
            "fullscale":    test_plain("fullscale", 1'b0);
            "cut":          test_plain("cut", 1'b0);
            "core_reset":   test_core_reset();
            "apb_reset":    test_apb_reset();
            "apb_map":      test_apb_map();
            "gating":       test_gating();
            "edges":        test_edges();
            default:        abort($sformatf("unknown test %0s", test_name));
        endcase
        finish_run();
    end

endmodule
