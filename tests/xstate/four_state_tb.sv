// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb #(
    parameter NETLIST = 0,
    parameter LANES = 1
);

    localparam real CLK_NS = 8.695;
    localparam real APB_NS = 20.0;
    localparam int  RESET_EDGES = 5;
    localparam int  RESET_APB_CYCLES = 12;
    localparam int  RUN_CYCLES = 600;
    localparam int  BEATS = 6;
    localparam int  REPORTED_FAULTS = 4;

    reg         clk = 1'b0;
    reg         apb_pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         apb_presetn = 1'b0;

    reg  [40*LANES-1:0] s_axis_tdata = '0;
    reg                 s_axis_tvalid = 1'b0;
    reg  [4:0]          s_axis_tuser = 5'b0;
    wire                s_axis_tready;
    wire [48*LANES-1:0] m_axis_tdata;
    wire [6*LANES-1:0]  m_axis_tkeep;
    wire [1:0]          m_axis_tuser;
    wire                m_axis_tvalid;
    reg                 m_axis_tready = 1'b1;

    reg  [11:0] apb_paddr = 12'b0;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [31:0] apb_pwdata = 32'b0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    wire [7:0]  scan_out;

    always #(CLK_NS / 2) clk = ~clk;
    always #(APB_NS / 2) apb_pclk = ~apb_pclk;

    // Instantiate the RTL with the lane count, or the netlist as built
    generate
        if (NETLIST) begin : g_netlist
            xpic dut (
                .clk (clk), .rst_n (rst_n),
                .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid),
                .s_axis_tuser (s_axis_tuser), .s_axis_tready (s_axis_tready),
                .m_axis_tdata (m_axis_tdata), .m_axis_tkeep (m_axis_tkeep),
                .m_axis_tuser (m_axis_tuser), .m_axis_tvalid (m_axis_tvalid),
                .m_axis_tready (m_axis_tready),
                .cr_valid (1'b0), .cr_frame_phase (16'b0), .cr_doppler_phase (16'b0),
                .apb_pclk (apb_pclk), .apb_presetn (apb_presetn),
                .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable),
                .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
                .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
                .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'b0), .scan_out (scan_out)
            );
        end else begin : g_rtl
            xpic #(.CHIP_LANES(LANES)) dut (
                .clk (clk), .rst_n (rst_n),
                .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid),
                .s_axis_tuser (s_axis_tuser), .s_axis_tready (s_axis_tready),
                .m_axis_tdata (m_axis_tdata), .m_axis_tkeep (m_axis_tkeep),
                .m_axis_tuser (m_axis_tuser), .m_axis_tvalid (m_axis_tvalid),
                .m_axis_tready (m_axis_tready),
                .cr_valid (1'b0), .cr_frame_phase (16'b0), .cr_doppler_phase (16'b0),
                .apb_pclk (apb_pclk), .apb_presetn (apb_presetn),
                .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable),
                .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
                .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
                .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'b0), .scan_out (scan_out)
            );
        end
    endgenerate

    // Count each domain's edges since its reset pin fell
    int  core_edges = 0;
    int  apb_edges = 0;
    bit  core_armed = 1'b0;
    bit  apb_armed = 1'b0;
    int  core_samples = 0;
    int  apb_samples = 0;
    int  faults = 0;

    always @(posedge clk) begin
        core_edges++;
        if (core_edges == RESET_EDGES) begin
            core_armed <= 1'b1;
        end
    end

    always @(posedge apb_pclk) begin
        apb_edges++;
        if (apb_edges == RESET_EDGES) begin
            apb_armed <= 1'b1;
        end
    end

    // Flag one output that is X or Z
    task automatic judge(string name, logic [63:0] value, int width);
        if ($isunknown(value[63:0] & ((64'd1 << width) - 64'd1))) begin
            faults++;
            if (faults <= REPORTED_FAULTS) begin
                $display("four_state: %t: %s is %b", $realtime, name, value[31:0]);
            end
        end
    endtask

    task automatic judge_core();
        core_samples++;
        judge("s_axis_tready", 64'(s_axis_tready), 1);
        judge("m_axis_tvalid", 64'(m_axis_tvalid), 1);
        judge("m_axis_tuser", 64'(m_axis_tuser), 2);
        judge("m_axis_tkeep", 64'(m_axis_tkeep), 6 * LANES);
        judge("scan_out", 64'(scan_out), 8);
    endtask

    task automatic judge_apb();
        apb_samples++;
        judge("apb_pready", 64'(apb_pready), 1);
        judge("apb_pslverr", 64'(apb_pslverr), 1);
    endtask

    // Judge the outputs between edges and at every change once armed
    always @(negedge clk) begin
        if (core_armed) begin
            judge_core();
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_armed) begin
            judge_apb();
        end
    end

    always @(s_axis_tready or m_axis_tvalid or m_axis_tuser or m_axis_tkeep or scan_out) begin
        if (core_armed) begin
            #0.1 judge_core();
        end
    end

    always @(apb_pready or apb_pslverr) begin
        if (apb_armed) begin
            #0.1 judge_apb();
        end
    end

    // Carry out one APB transfer and return the read data
    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                                output logic error);
        int waits = 0;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge apb_pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 100);
        read_data = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        if (waits >= 100) begin
            $error("four_state: FAIL, APB transfer to 0x%03h never completed", address);
        end
        $display("four_state: %t: APB %s 0x%03h, %0d cycles, data 0x%08h, error %b", $realtime,
                 write ? "write" : "read", address, waits, write ? data : read_data, error);
    endtask

    // Send a few beats, the first with a start of frame
    task automatic send_beats(int count);
        int sent = 0;
        while (sent < count) begin
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b1;
            s_axis_tuser = (sent == 0) ? 5'b00001 : 5'b00000;
            s_axis_tdata = {4 * LANES{10'(sent * 37 + 5)}};
            @(posedge clk);
            while (s_axis_tready !== 1'b1) begin
                @(posedge clk);
            end
            sent++;
            #1;
            s_axis_tvalid = 1'b0;
        end
        $display("four_state: %t: %0d beats accepted", $realtime, count);
    endtask

    logic [31:0] read_data;
    logic        error;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("four_state: %s, %0d lanes, both resets low from the start", NETLIST ? "netlist" : "RTL", LANES);

        // Hold both resets with the clocks running, then release them
        repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
        #3;
        rst_n = 1'b1;
        #7;
        apb_presetn = 1'b1;
        $display("four_state: %t: resets released after %0d clk and %0d apb_pclk edges", $realtime,
                 core_edges, apb_edges);

        // Enable the block, read it back and read a core counter
        repeat (40) @(posedge apb_pclk);
        apb_transfer(1'b1, 12'h000, 32'h1, read_data, error);
        apb_transfer(1'b0, 12'h000, 32'h0, read_data, error);
        apb_transfer(1'b0, 12'h014, 32'h0, read_data, error);

        // Pass a few beats, then idle
        send_beats(BEATS);
        while (core_edges < RUN_CYCLES) begin
            @(posedge clk);
        end
        @(negedge clk);

        $display("four_state: %0d clk and %0d apb_pclk samples judged", core_samples, apb_samples);
        if (faults != 0 || core_samples < RUN_CYCLES / 2 || apb_samples < RUN_CYCLES / 8) begin
            $error("four_state: FAIL, %0d unknown output samples", faults);
        end else begin
            $display("four_state: PASS, no control output unknown after reset");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(CLK_NS * RUN_CYCLES * 4);
        $error("four_state: FAIL, watchdog expired");
        $finish;
    end

endmodule
