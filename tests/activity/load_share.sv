// Load share of the register groups

`timescale 1ns / 1ps

// Count the cycles in which a group loads and in which its value changes
// A group of several parts, each with its own enable, counts part-cycles.
// The enables and values are sampled at the clock edge, before the loads
// of that edge.
module xpic_load_share #(
    parameter string NAME  = "",
    parameter string CLOCK = "clk",
    parameter int    PARTS = 1,
    parameter int    WIDTH = 1
) (
    input logic                   clk,
    input logic [PARTS-1:0]       enable,
    input logic [PARTS*WIDTH-1:0] value
);

    longint cycles;
    longint loads;
    longint changes;
    longint window_cycles;
    longint window_loads;
    longint window_changes;
    real    from_ns;
    real    to_ns;
    bit     started;

    logic [PARTS*WIDTH-1:0] last;

    // Read the stream window
    initial begin
        if (!$value$plusargs("load_share_from_ns=%f", from_ns)) from_ns = 0.0;
        if (!$value$plusargs("load_share_to_ns=%f", to_ns)) to_ns = 0.0;
    end

    always @(posedge clk) begin
        int  loading;
        int  changing;
        real now;

        loading  = $countones(enable);
        changing = 0;
        for (int part = 0; part < PARTS; part++) begin
            changing += (started && value[part*WIDTH +: WIDTH] !== last[part*WIDTH +: WIDTH]) ? 1 : 0;
        end
        now = $realtime;

        cycles  += 1;
        loads   += loading;
        changes += changing;
        if (now >= from_ns && now < to_ns) begin
            window_cycles  += 1;
            window_loads   += loading;
            window_changes += changing;
        end

        last    <= value;
        started <= 1'b1;
    end

    // Print one row of the table
    final begin
        $display("LOAD_SHARE %s %s %0d %0d %0d %0d %0d %0d %0d %0d %.4f %.4f %.4f %.4f",
                 NAME, CLOCK, PARTS * WIDTH, PARTS, cycles, loads, changes, window_cycles, window_loads, window_changes,
                 100.0 * loads / (PARTS * cycles), 100.0 * changes / (PARTS * cycles),
                 100.0 * window_loads / (PARTS * window_cycles), 100.0 * window_changes / (PARTS * window_cycles));
    end

endmodule

// Count the phase table entry by entry
module xpic_load_share_table (
    input logic        clk,
    input logic        rst_n,
    input logic        pass_start,
    input logic [4:0]  frame_slot,
    input logic [15:0] entries [0:31]
);

    logic [511:0] value;

    always_comb begin
        for (int entry = 0; entry < 32; entry++) begin
            value[16*entry +: 16] = entries[entry];
        end
    end

    xpic_load_share #(.NAME("u_averager.phase_table"), .PARTS(32), .WIDTH(16)) u_count (
        .clk    (clk),
        .enable ({32{!rst_n}} | ({32{pass_start}} & (32'd1 << frame_slot))),
        .value  (value)
    );

endmodule

// Averager
bind xpic_averager xpic_load_share_table load_share_phase_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .frame_slot (frame_slot),
    .entries    (phase_table)
);

bind xpic_averager xpic_load_share #(.NAME("u_averager.frame_theta_delta"), .WIDTH(32)) load_share_frame_pair (
    .clk    (clk),
    .enable (pair_take),
    .value  ({frame_theta, frame_delta})
);

bind xpic_averager xpic_load_share #(.NAME("u_averager.frame_slot"), .WIDTH(5)) load_share_frame_slot (
    .clk    (clk),
    .enable (header_start),
    .value  (frame_slot)
);

bind xpic_averager xpic_load_share #(.NAME("u_averager.abandoned"), .WIDTH(16)) load_share_abandoned (
    .clk    (clk),
    .enable (!rst_n | counter_clear | (sof & pass_busy & ~&abandoned)),
    .value  (abandoned)
);

bind xpic_averager xpic_load_share #(.NAME("u_averager.seg_din"), .WIDTH(128)) load_share_seg_din (
    .clk    (clk),
    .enable (seg_wr_valid),
    .value  (seg_din)
);

// Estimator
bind xpic_estimator xpic_load_share #(.NAME("u_estimator.w0_w1"), .WIDTH(64)) load_share_coefficients (
    .clk    (clk),
    .enable (!rst_n | (sym_sof_load & !sym_sof_enable) | (sym_sof_load & take_ready & !cancel)),
    .value  ({w0, w1})
);

bind xpic_estimator xpic_load_share #(.NAME("u_estimator.pending_w"), .WIDTH(64)) load_share_pending (
    .clk    (clk),
    .enable (busy & solve_end),
    .value  (pending_w)
);

bind xpic_estimator xpic_load_share #(.NAME("u_estimator.solves"), .WIDTH(16)) load_share_solves (
    .clk    (clk),
    .enable (!rst_n | counter_clear | (solve_done & solves != 16'hffff)),
    .value  (solves)
);

bind xpic_estimator xpic_load_share #(.NAME("u_estimator.skips"), .WIDTH(16)) load_share_skips (
    .clk    (clk),
    .enable (!rst_n | counter_clear | (skip_counted & skips != 16'hffff)),
    .value  (skips)
);

// Despreader
// The copy loads in every cycle, so only its changes tell.
bind xpic_despreader xpic_load_share #(.NAME("u_despreader.copy"), .WIDTH(44)) load_share_copy (
    .clk    (clk),
    .enable (1'b1),
    .value  ({copy_enable, copy_hold, copy_code, copy_min_slots, copy_floor})
);

bind xpic_despreader xpic_load_share #(.NAME("u_despreader.frame"), .WIDTH(46)) load_share_frame (
    .clk    (clk),
    .enable (frame_start),
    .value  ({frame_min_slots, frame_floor, frame_code, frame_sf, frame_variant})
);

// Register file, core side
bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.cfg"), .WIDTH(44)) load_share_cfg (
    .clk    (clk),
    .enable (!rst_n | config_take),
    .value  ({cfg_enable, cfg_hold, cfg_code, cfg_min_slots, cfg_floor})
);

bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.pa"), .WIDTH(42)) load_share_pa (
    .clk    (clk),
    .enable (access_take),
    .value  ({pa_write, pa_addr, pa_wdata})
);

bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.core_rdata"), .WIDTH(32)) load_share_core_rdata (
    .clk    (clk),
    .enable (status_step | (pa_req & pa_done)),
    .value  (core_rdata)
);

// Register file, APB side
bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.reg"), .CLOCK("apb_pclk"), .WIDTH(44)) load_share_reg (
    .clk    (apb_pclk),
    .enable (!apb_rst_n | config_write),
    .value  ({reg_enable, reg_hold, reg_code, reg_min_slots, reg_floor})
);

bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.config_hold"), .CLOCK("apb_pclk"), .WIDTH(44)) load_share_config_hold (
    .clk    (apb_pclk),
    .enable (config_load),
    .value  (config_hold)
);

bind xpic_apb_regs xpic_load_share #(.NAME("u_apb_regs.hold"), .CLOCK("apb_pclk"), .WIDTH(43)) load_share_hold (
    .clk    (apb_pclk),
    .enable (access_begin),
    .value  ({hold_write, hold_pilot, hold_word, hold_wdata})
);
