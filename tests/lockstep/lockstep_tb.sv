// Lock-step random testbench

`timescale 1ns / 1ps

module lockstep_tb;

    localparam int L = 2;
    localparam int MAX_BEATS = 65536;
    localparam int MAX_PAIRS = 4096;
    localparam int MAX_SETUPS = 64;

    // Register map
    localparam logic [11:0] ADDR_CTRL      = 12'h000;
    localparam logic [11:0] ADDR_CODE      = 12'h004;
    localparam logic [11:0] ADDR_MIN_SLOTS = 12'h008;
    localparam logic [11:0] ADDR_FLOOR     = 12'h00C;
    localparam logic [11:0] ADDR_CLEAR     = 12'h028;
    localparam logic [11:0] ADDR_PILOT     = 12'h800;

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
    logic              scan_mode;
    logic [7:0]        scan_in;
    wire  [7:0]        scan_out;

    xpic #(.CHIP_LANES(L)) dut (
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
    int    seed;
    int    cycles;
    string case_name;
    bit    use_case;
    bit    options_read;

    // Draw from a generator of its own in each process
    // Every process keeps its own state, so that a draw never depends on the
    // order in which processes wake.
    function automatic int unsigned draw(inout int unsigned state, input int unsigned range);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return range == 0 ? state : state % range;
    endfunction

    function automatic bit chance(inout int unsigned state, input int unsigned per_million);
        return draw(state, 1000000) < per_million;
    endfunction

    // Clocks, the APB clock with a phase from the seed
    initial begin
        clk = 1'b0;
        forever #4.3475 clk = ~clk;
    end

    initial begin
        int unsigned state;
        apb_pclk = 1'b0;
        wait (options_read);
        state = 32'h9E3779B9 ^ seed;
        #(0.5 + 0.001 * draw(state, 19000));
        forever #10.0 apb_pclk = ~apb_pclk;
    end

    // Case files
    logic [31:0] count_mem  [0:7];
    logic [31:0] pilot_mem  [0:511];
    logic [43:0] setup_mem  [0:MAX_SETUPS-1];
    logic [87:0] stream_mem [0:MAX_BEATS-1];
    logic [31:0] cr_mem     [0:MAX_PAIRS-1];
    int          case_beats;
    int          case_pairs;
    int          case_setups;

    // Read the options and the case, or draw the pilots
    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        use_case = $value$plusargs("case=%s", case_name);
        if (use_case) begin
            string path;
            path = {"tests/cases/", case_name, "/"};
            $readmemh({path, "count.hex"}, count_mem);
            $readmemh({path, "pilot.hex"}, pilot_mem);
            $readmemh({path, "setup.hex"}, setup_mem);
            $readmemh({path, "stream.hex"}, stream_mem);
            $readmemh({path, "cr.hex"}, cr_mem);
            case_beats  = count_mem[0];
            case_pairs  = count_mem[1];
            case_setups = count_mem[3];
            if ($isunknown(count_mem[0]) || case_beats == 0 || case_beats > MAX_BEATS || case_setups > MAX_SETUPS) begin
                $error("lockstep_tb: case %0s cannot be read", case_name);
                $finish;
            end
            $display("[%t] case %0s: %0d beats, %0d pairs, %0d setup writes", $realtime, case_name, case_beats,
                     case_pairs, case_setups);
        end else begin
            int unsigned state;
            state = 32'h27D4EB2F ^ (seed * 31337);
            foreach (pilot_mem[word]) pilot_mem[word] = draw(state, 0);
        end
        options_read = 1'b1;
    end

    // Value that the case's setup writes to a register, or its reset value
    function automatic logic [31:0] setup_value(input logic [11:0] address, input logic [31:0] reset_value);
        logic [31:0] value = reset_value;
        for (int i = 0; i < case_setups; i++)
            if (setup_mem[i][43:32] == address) value = setup_mem[i][31:0];
        return value;
    endfunction

    // Tallies
    longint beats_in;
    longint beats_out;
    longint frames;
    longint pairs;
    longint core_resets;
    longint apb_resets;
    longint apb_reads;
    longint apb_writes;
    longint apb_errors;
    longint apb_hangs;

    // Sample the handshakes at rising edges
    bit in_accepted;

    always @(posedge clk) begin
        in_accepted <= s_axis_tvalid && s_axis_tready;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) beats_out++;
    end

    // Set once the pilots and setup are written, before the case stream starts
    bit setup_done;

    // Core side: resets, stream, carrier pairs and sink
    initial begin
        int unsigned state;
        int reset_left;
        int beat;
        int pair;
        int frame_left;
        int gap_percent;
        int ready_mode;
        int ready_low_percent;
        int burst_left;
        int mode_left;
        bit pair_due;
        longint cycle;
        int reset_rate;

        rst_n            = 1'b0;
        s_axis_tvalid    = 1'b0;
        s_axis_tdata     = '0;
        s_axis_tuser     = '0;
        m_axis_tready    = 1'b1;
        cr_valid         = 1'b0;
        cr_frame_phase   = '0;
        cr_doppler_phase = '0;
        scan_en          = 1'b0;
        scan_mode        = 1'b0;
        scan_in          = '0;
        wait (options_read);
        state = 32'h85EBCA6B ^ (seed * 7919);
        reset_left = 24;
        reset_rate = use_case ? 12 : 60;
        $display("[%t] lock-step run, seed %0d, %0d cycles, %0s", $realtime, seed, cycles,
                 use_case ? {"stimulus of case ", case_name} : "random stimulus");

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            cr_valid = 1'b0;
            scan_in = 8'(draw(state, 256));

            // Core reset, now and then
            if (reset_left > 0) begin
                reset_left--;
                rst_n = (reset_left == 0);
            end else if (chance(state, reset_rate)) begin
                reset_left = 1 + draw(state, 40);
                rst_n = 1'b0;
                core_resets++;
            end

            // Change the traffic pattern every few thousand cycles
            if (mode_left == 0) begin
                mode_left = 1000 + draw(state, 8000);
                case (draw(state, 4))
                    0: gap_percent = 0;
                    1: gap_percent = draw(state, 10);
                    2: gap_percent = draw(state, 60);
                    default: gap_percent = 90;
                endcase
                ready_mode = draw(state, 4);
                ready_low_percent = draw(state, use_case ? 30 : 80);
            end
            mode_left--;

            // Sink ready: high, random, in bursts or swept
            case (ready_mode)
                0: m_axis_tready = 1'b1;
                1: m_axis_tready = draw(state, 100) >= ready_low_percent;
                2: begin
                    if (burst_left > 0) begin
                        burst_left--;
                        m_axis_tready = 1'b0;
                    end else if (chance(state, 20000)) begin
                        burst_left = draw(state, 30);
                        m_axis_tready = 1'b0;
                    end else begin
                        m_axis_tready = 1'b1;
                    end
                end
                default: m_axis_tready = (cycle % 48) >= 1 + (cycle / 48) % 21;
            endcase

            // Carrier pair in the cycle after the beat that asks for one
            if (pair_due) begin
                {cr_doppler_phase, cr_frame_phase} = cr_mem[pair];
                cr_valid = 1'b1;
                pair = (pair + 1) % case_pairs;
                pairs++;
                pair_due = 1'b0;
            end else if (chance(state, use_case ? 50 : 3000)) begin
                cr_frame_phase = 16'(draw(state, 65536));
                cr_doppler_phase = 16'(draw(state, 65536));
                cr_valid = 1'b1;
                pairs++;
            end

            // Stream, holding a beat until it is taken
            if (s_axis_tvalid && in_accepted) begin
                s_axis_tvalid = 1'b0;
                beats_in++;
                if (use_case) begin
                    pair_due = stream_mem[beat][85] && case_pairs > 0;
                    beat = (beat + 1) % case_beats;
                end
            end
            if (s_axis_tvalid) continue;
            if (!setup_done) continue;
            if (draw(state, 100) < gap_percent) continue;

            if (use_case) begin
                s_axis_tdata = stream_mem[beat][40*L-1:0];
                s_axis_tuser = stream_mem[beat][84:80];
            end else begin
                for (int word = 0; word < L; word++) s_axis_tdata[40*word +: 40] = {8'(draw(state, 256)), draw(state, 0)};

                // Frames of random length, a few cut short, and stray frame bits
                if (frame_left == 0 || chance(state, 300)) begin
                    frame_left = chance(state, 200000) ? 1 + draw(state, 600) : 512 + draw(state, 3000);
                    s_axis_tuser = {2'(draw(state, 4)), 2'(draw(state, 4)), 1'b1};
                end else begin
                    s_axis_tuser = {4'(draw(state, 16)), 1'b0};
                end
                frame_left--;
            end
            if (s_axis_tuser[0]) frames++;
            s_axis_tvalid = 1'b1;
        end

        $display("[%t] %0d cycles: %0d beats in, %0d beats out, %0d frames, %0d carrier pairs", $realtime, cycles,
                 beats_in, beats_out, frames, pairs);
        $display("[%t] %0d core resets, %0d APB resets; APB %0d reads, %0d writes, %0d with pslverr, %0d hung",
                 $realtime, core_resets, apb_resets, apb_reads, apb_writes, apb_errors, apb_hangs);
        $display("lockstep_tb: PASS");
        $finish;
    end

    // APB side: the pilots and the case's setup, then random transfers
    typedef enum {IDLE, SETUP, ACCESS, LAST} apb_phase_t;

    initial begin
        int unsigned state;
        apb_phase_t phase;
        int reset_left;
        int idle_left;
        int waits;
        int setup_index;
        int setup_count;
        bit setup_write;
        int reset_rate;

        apb_presetn = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        wait (options_read);
        state = 32'hC2B2AE35 ^ (seed * 104729);
        phase = IDLE;
        reset_left = 12;
        reset_rate = use_case ? 20 : 150;
        setup_count = 512 + case_setups;

        forever begin
            @(negedge apb_pclk);

            // APB reset, at any point of a transfer
            if (reset_left > 0) begin
                reset_left--;
                if (reset_left == 0) begin
                    apb_presetn = 1'b1;
                    idle_left = 4 + draw(state, 40);
                    setup_index = setup_done ? 512 : 0;
                end
                continue;
            end
            if (chance(state, reset_rate)) begin
                apb_presetn = 1'b0;
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                phase = IDLE;
                reset_left = 1 + draw(state, 20);
                apb_resets++;
                continue;
            end

            case (phase)
                IDLE: begin
                    apb_psel    = 1'b0;
                    apb_penable = 1'b0;
                    if (idle_left > 0) begin
                        idle_left--;
                        apb_paddr  = 12'(draw(state, 4096));
                        apb_pwrite = draw(state, 2);
                    end else begin
                        setup_write = setup_index < setup_count;
                        if (setup_write) begin
                            // Pilots first, then the setup writes
                            apb_pwrite = 1'b1;
                            if (setup_index < 512) begin
                                apb_paddr  = ADDR_PILOT + 12'(4 * setup_index);
                                apb_pwdata = pilot_mem[setup_index];
                            end else begin
                                apb_paddr  = setup_mem[setup_index - 512][43:32];
                                apb_pwdata = setup_mem[setup_index - 512][31:0];
                            end
                            setup_index++;
                        end else begin
                            pick_transfer(state);
                        end
                        apb_psel = 1'b1;
                        phase = SETUP;
                    end
                end
                SETUP: begin
                    apb_penable = 1'b1;
                    waits = 0;
                    phase = ACCESS;
                end
                ACCESS: begin
                    if (apb_pready === 1'b1) begin
                        phase = LAST;
                        if (apb_pwrite) apb_writes++;
                        else apb_reads++;
                        if (apb_pslverr === 1'b1) apb_errors++;

                        // Write a refused pilot or setup word again
                        if (apb_pslverr === 1'b1 && setup_write) setup_index--;
                    end else if (++waits > 2000) begin
                        apb_hangs++;
                        phase = IDLE;
                    end
                end
                LAST: begin
                    apb_psel    = 1'b0;
                    apb_penable = 1'b0;
                    phase = IDLE;
                    idle_left = draw(state, 3) == 0 ? 0 : draw(state, 30);
                    if (!setup_done && setup_index >= setup_count) begin
                        setup_done = 1'b1;
                        $display("[%t] pilots and setup written", $realtime);
                    end
                end
            endcase
        end
    end

    // One random transfer over the whole map
    // With a case, writes mostly keep the setup's values, so that its headers
    // still match and solves go on.
    task automatic pick_transfer(inout int unsigned state);
        bit keep = use_case && draw(state, 100) < 80;
        int unsigned choice = draw(state, 100);
        apb_pwrite = draw(state, 100) < (use_case ? 10 : 50);
        apb_pwdata = draw(state, 0);
        if (choice < 12) begin
            apb_paddr = ADDR_CTRL;
            if (keep) apb_pwdata = setup_value(ADDR_CTRL, 32'h0);
            else apb_pwdata[1:0] = use_case ? {draw(state, 4) == 0, draw(state, 4) != 0} : 2'(draw(state, 4));
        end else if (choice < 18) begin
            apb_paddr = ADDR_CODE;
            if (keep) apb_pwdata = setup_value(ADDR_CODE, 32'h0);
        end else if (choice < 24) begin
            apb_paddr = ADDR_MIN_SLOTS;
            if (keep) apb_pwdata = setup_value(ADDR_MIN_SLOTS, 32'h8);
            else apb_pwdata[31:6] = draw(state, 4) == 0 ? 26'(draw(state, 0)) : 26'h0;
        end else if (choice < 30) begin
            apb_paddr = ADDR_FLOOR;
            if (keep) apb_pwdata = setup_value(ADDR_FLOOR, 32'h10);
            else if (draw(state, 2)) apb_pwdata = draw(state, 4096);
        end else if (choice < 60) begin
            // Status registers, SATURATED and the first unmapped words
            apb_paddr = 12'h010 + 12'(4 * draw(state, 12));
            if (apb_paddr == ADDR_CLEAR && use_case && draw(state, 4) != 0) apb_pwrite = 1'b0;
        end else if (choice < 66) begin
            apb_paddr = ADDR_CLEAR;
            apb_pwrite = draw(state, 2);
        end else if (choice < 72) begin
            apb_paddr = 12'h040 + 12'(4 * draw(state, 496));
        end else begin
            apb_paddr = ADDR_PILOT + 12'(4 * draw(state, 512));
            if (use_case) begin
                apb_pwrite = draw(state, 1000) < 5;
                if (keep) apb_pwdata = pilot_mem[apb_paddr[10:2]];
            end
        end

        // Misaligned addresses now and then
        if (draw(state, 50) == 0) apb_paddr[1:0] = 2'(draw(state, 4));
    endtask

endmodule
