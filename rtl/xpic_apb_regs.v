// APB register file and core access

module xpic_apb_regs (
    input  wire        apb_pclk,
    input  wire        apb_port_rst_n,
    input  wire        apb_rst_n,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk,
    input  wire        rst_n,
    output reg         cfg_valid,
    output reg         cfg_enable,
    output reg  [3:0]  cfg_code,
    output reg  [5:0]  cfg_min_slots,
    output reg  [31:0] cfg_floor,
    output reg         pa_req,
    output reg         pa_write,
    output reg  [8:0]  pa_addr,
    output reg  [31:0] pa_wdata,
    input  wire        pa_done,
    input  wire [31:0] pa_rdata,
    input  wire [31:0] slot_mask,
    input  wire [15:0] solves,
    input  wire [15:0] skips,
    input  wire [15:0] abandoned,
    input  wire [31:0] w0,
    input  wire [31:0] w1,
    output reg         counter_clear
);

    // Handshake toggles and held data
    reg        config_request;
    reg        config_ack;
    reg [42:0] config_hold;
    reg        access_request;
    reg        access_ack;
    reg        hold_write;
    reg        hold_pilot;
    reg [8:0]  hold_word;
    reg [31:0] hold_wdata;
    reg [31:0] core_rdata;

    // Synchronize the core reset and acknowledges
    wire       core_up;
    wire [1:0] ack_sync;

    xpic_sync u_core_up_sync (
        .clk (apb_pclk),
        .d   (rst_n),
        .q   (core_up)
    );

    xpic_sync #(.WIDTH(2)) u_ack_sync (
        .clk (apb_pclk),
        .d   ({access_ack, config_ack}),
        .q   (ack_sync)
    );

    // Realign the acknowledge detectors after either reset
    reg  [1:0] apb_settle;
    reg  [1:0] ack_seen;
    wire       apb_live;

    always @(posedge apb_pclk) begin
        if (!apb_rst_n || !core_up) begin
            apb_settle <= 2'd0;
        end else if (!apb_settle[1]) begin
            apb_settle <= apb_settle + 2'd1;
        end
    end

    always @(posedge apb_pclk) begin
        ack_seen <= ack_sync;
    end

    assign apb_live = apb_rst_n && apb_settle[1] && core_up;

    // Decode every cycle in which no transfer is under way
    reg        access_active;
    wire       start;
    wire [9:0] word;
    wire       core_word;
    wire       local_done;
    wire       core_refused;
    wire       access_begin;
    wire       config_write;

    assign start        = apb_rst_n && apb_psel && !apb_pready && !access_active;
    assign word         = apb_paddr[11:2];
    assign core_word    = apb_paddr[11] || (word >= 10'd4 && word <= 10'd10);
    assign local_done   = start && !core_word;
    assign core_refused = start && core_word && !core_up;
    assign access_begin = start && core_word && core_up;
    assign config_write = start && apb_pwrite && word <= 10'd3;

    // Configuration registers
    reg        reg_enable;
    reg [3:0]  reg_code;
    reg [5:0]  reg_min_slots;
    reg [31:0] reg_floor;

    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            reg_enable    <= 1'b0;
            reg_code      <= 4'd0;
            reg_min_slots <= 6'd8;
            reg_floor     <= 32'h10;
        end else if (config_write) begin
            case (word[1:0])
                2'd0: reg_enable <= apb_pwdata[0];
                2'd1: reg_code <= apb_pwdata[3:0];
                2'd2: reg_min_slots <= apb_pwdata[5:0];
                default: reg_floor <= apb_pwdata;
            endcase
        end
    end

    // Select local read data
    reg [31:0] local_rdata;

    always @(*) begin
        case (word)
            10'd0: local_rdata = {31'd0, reg_enable};
            10'd1: local_rdata = {28'd0, reg_code};
            10'd2: local_rdata = {26'd0, reg_min_slots};
            10'd3: local_rdata = reg_floor;
            default: local_rdata = 32'd0;
        endcase
    end

    // Send the configuration to the core
    reg  config_pending;
    reg  config_loaded;
    reg  config_sent;
    wire config_load;
    wire config_send;
    wire config_done;

    assign config_load = apb_live && config_pending && !config_loaded && !config_sent;
    assign config_send = apb_rst_n && core_up && config_loaded;
    assign config_done = apb_live && config_sent && ack_sync[0] != ack_seen[0];

    // Load the held copy a cycle before the request toggles, so that it is
    // settled by the time the core samples it.
    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            config_pending <= 1'b1;
            config_loaded  <= 1'b0;
            config_sent    <= 1'b0;
        end else begin
            if (!core_up) begin
                config_pending <= 1'b1;
                config_loaded  <= 1'b0;
                config_sent    <= 1'b0;
            end else if (config_load) begin
                config_pending <= 1'b0;
                config_loaded  <= 1'b1;
            end else if (config_send) begin
                config_loaded <= 1'b0;
                config_sent   <= 1'b1;
            end else if (config_done) begin
                config_sent <= 1'b0;
            end

            if (config_write) begin
                config_pending <= 1'b1;
            end
        end
    end

    always @(posedge apb_pclk) begin
        if (config_load) begin
            config_hold <= {reg_enable, reg_code, reg_min_slots, reg_floor};
        end
    end

    // Hold a core access
    always @(posedge apb_pclk) begin
        if (access_begin) begin
            hold_write <= apb_pwrite;
            hold_pilot <= apb_paddr[11];
            hold_word  <= apb_paddr[10:2];
            hold_wdata <= apb_pwdata;
        end
    end

    // Request the core access once the link is live
    reg  access_sent;
    wire access_send;
    wire access_done;
    wire access_abort;

    assign access_send  = apb_live && access_active && !access_sent;
    assign access_done  = apb_live && access_sent && ack_sync[1] != ack_seen[1];
    assign access_abort = access_active && !core_up;

    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            access_active <= 1'b0;
            access_sent   <= 1'b0;
        end else if (access_begin) begin
            access_active <= 1'b1;
        end else if (access_done || access_abort) begin
            access_active <= 1'b0;
            access_sent   <= 1'b0;
        end else if (access_send) begin
            access_sent <= 1'b1;
        end
    end

    // Toggle the requests, clearing them only when both sides are in reset.
    // A reset of one side alone must not make an edge, because the other side
    // could see that edge before it sees the reset.
    always @(posedge apb_pclk) begin
        if (!apb_rst_n && !core_up) begin
            config_request <= 1'b0;
            access_request <= 1'b0;
        end else begin
            if (config_send) begin
                config_request <= !config_request;
            end
            if (access_send) begin
                access_request <= !access_request;
            end
        end
    end

    // Complete the transfer
    always @(posedge apb_pclk) begin
        if (!apb_port_rst_n) begin
            apb_pready <= 1'b0;
        end else begin
            apb_pready <= local_done || core_refused || access_done || access_abort;
        end
    end

    always @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            apb_prdata  <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_prdata  <= ({32{local_done}} & local_rdata) | ({32{access_done}} & core_rdata);
            apb_pslverr <= core_refused || access_abort;
        end
    end

    // Synchronize the APB reset and requests
    wire       apb_up;
    wire [1:0] request_sync;

    xpic_sync u_apb_up_sync (
        .clk (clk),
        .d   (apb_rst_n),
        .q   (apb_up)
    );

    xpic_sync #(.WIDTH(2)) u_request_sync (
        .clk (clk),
        .d   ({access_request, config_request}),
        .q   (request_sync)
    );

    // Realign the request detectors after either reset
    reg  [1:0] core_settle;
    reg  [1:0] request_seen;
    wire       core_live;
    wire       config_take;
    wire       access_take;

    always @(posedge clk) begin
        if (!rst_n || !apb_up) begin
            core_settle <= 2'd0;
        end else if (!core_settle[1]) begin
            core_settle <= core_settle + 2'd1;
        end
    end

    always @(posedge clk) begin
        request_seen <= request_sync;
    end

    assign core_live   = core_settle[1] && apb_up;
    assign config_take = core_live && request_sync[0] != request_seen[0];
    assign access_take = core_live && request_sync[1] != request_seen[1];

    // Load the configuration copy
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid     <= 1'b0;
            cfg_enable    <= 1'b0;
            cfg_code      <= 4'd0;
            cfg_min_slots <= 6'd8;
            cfg_floor     <= 32'h10;
        end else if (config_take) begin
            cfg_valid     <= 1'b1;
            cfg_enable    <= config_hold[42];
            cfg_code      <= config_hold[41:38];
            cfg_min_slots <= config_hold[37:32];
            cfg_floor     <= config_hold[31:0];
        end else if (!apb_up) begin
            // The copy still holds its reset defaults here if none has arrived
            cfg_valid <= 1'b1;
        end
    end

    // Capture the core access
    always @(posedge clk) begin
        if (access_take) begin
            pa_write <= hold_write;
            pa_addr  <= hold_word;
            pa_wdata <= hold_wdata;
        end
    end

    // Carry out the access, dropping a pilot request while the APB side is in reset
    reg status_step;
    reg reply;

    always @(posedge clk) begin
        if (!rst_n) begin
            pa_req        <= 1'b0;
            status_step   <= 1'b0;
            counter_clear <= 1'b0;
            reply         <= 1'b0;
        end else begin
            pa_req        <= core_live && (access_take ? hold_pilot : pa_req && !pa_done);
            status_step   <= access_take && !hold_pilot;
            counter_clear <= status_step && pa_write && pa_addr[3:0] == 4'd10 && pa_wdata[0];
            reply         <= status_step || (pa_req && pa_done);
        end
    end

    // Toggle the acknowledges, clearing them only when both sides are in reset
    always @(posedge clk) begin
        if (!rst_n && !apb_up) begin
            config_ack <= 1'b0;
            access_ack <= 1'b0;
        end else begin
            if (config_take) begin
                config_ack <= !config_ack;
            end
            if (reply) begin
                access_ack <= !access_ack;
            end
        end
    end

    // Select status read data
    reg [31:0] status_rdata;

    always @(*) begin
        case (pa_addr[3:0])
            4'd4: status_rdata = slot_mask;
            4'd5: status_rdata = {16'd0, solves};
            4'd6: status_rdata = {16'd0, skips};
            4'd7: status_rdata = {16'd0, abandoned};
            4'd8: status_rdata = w0;
            4'd9: status_rdata = w1;
            default: status_rdata = 32'd0;
        endcase
    end

    // Hold the read data for the APB side
    always @(posedge clk) begin
        if (status_step) begin
            core_rdata <= status_rdata;
        end else if (pa_req && pa_done) begin
            core_rdata <= pa_rdata;
        end
    end

endmodule
