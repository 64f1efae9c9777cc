// Coherent averager

module xpic_averager (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tap_valid,
    input  wire         tap_sof,
    input  wire         tap_enable,
    input  wire         tap_first_enabled,

    input  wire         header_start,
    input  wire [4:0]   header_slot,
    input  wire         header_done,
    input  wire         seg_wr_valid,
    input  wire [8:0]   seg_wr_addr,
    input  wire [127:0] seg_wr_data,
    input  wire         pilot_written,

    input  wire         cr_valid,
    input  wire [15:0]  cr_frame_phase,
    input  wire [15:0]  cr_doppler_phase,

    output reg  [3:0]   seg_men,
    output reg  [3:0]   seg_wen,
    output reg  [3:0]   seg_ren,
    output reg  [35:0]  seg_addr,
    output reg  [127:0] seg_din,
    input  wire [127:0] seg_dout,

    output reg          pass_done,
    output reg  [5:0]   pass_slots,
    output wire [215:0] pass_h,
    output reg  [31:0]  slot_mask,
    output reg  [15:0]  abandoned,
    input  wire         counter_clear
);

    integer i;

    // Register the carrier-recovery pins
    reg        cr_valid_q;
    reg [15:0] cr_theta_q;
    reg [15:0] cr_delta_q;

    always @(posedge clk) begin
        cr_valid_q <= cr_valid;
        cr_theta_q <= cr_frame_phase;
        cr_delta_q <= cr_doppler_phase;
    end

    // Decode frame events
    wire sof = tap_valid & tap_sof;
    wire pass_stop = sof | pilot_written;

    reg        frame_enabled;
    reg        header_open;
    reg        header_ended;
    reg        pair_taken;
    reg        pilot_seen;
    reg        pass_started;
    reg [4:0]  frame_slot;
    reg [15:0] frame_theta;
    reg [15:0] frame_delta;

    // Hold the start off in a pilot-write cycle, so that the pass starts a cycle
    // later with the mask already cleared
    wire pass_start = header_ended & pair_taken & ~pass_started & ~pass_stop;

    // Take a pair in the start-of-frame cycle for the new frame
    wire pair_take = cr_valid_q & (sof ? tap_enable : (frame_enabled & ~pass_started & ~pass_start));

    // Track the current frame
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_enabled <= 1'b0;
            header_open <= 1'b0;
            header_ended <= 1'b0;
            pair_taken <= 1'b0;
            pilot_seen <= 1'b0;
            pass_started <= 1'b0;
        end else begin
            if (sof)
                frame_enabled <= tap_enable;
            header_open <= header_start | (header_open & ~sof);
            header_ended <= ((header_done & header_open) | header_ended) & ~sof;
            pair_taken <= pair_take | (pair_taken & ~sof);
            pilot_seen <= pilot_written | (pilot_seen & ~sof);
            pass_started <= pass_start | (pass_started & ~sof);
        end
    end

    always @(posedge clk) begin
        if (header_start)
            frame_slot <= header_slot;
    end

    // Keep the latest pair
    always @(posedge clk) begin
        if (pair_take) begin
            frame_theta <= cr_theta_q;
            frame_delta <= cr_delta_q;
        end
    end

    // Update the slot-valid mask
    always @(posedge clk) begin
        if (!rst_n)
            slot_mask <= 32'b0;
        else if (pilot_written | (sof & tap_first_enabled))
            slot_mask <= 32'b0;
        else begin
            if (header_start)
                slot_mask[header_slot] <= 1'b0;
            if (pass_start & ~pilot_seen)
                slot_mask[frame_slot] <= 1'b1;
        end
    end

    // Store the frame phase at the pass start
    reg [15:0] phase_table [0:31];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 32; i = i + 1)
                phase_table[i] <= 16'b0;
        end else if (pass_start)
            phase_table[frame_slot] <= frame_theta;
    end

    // Run the pass
    // Every event that changes the mask or the frame's pair also ends the pass,
    // so the pass reads both in place instead of copying them at its start.
    reg        pass_busy;
    reg        reading;
    reg [10:0] read_index;
    reg [5:1]  stage_active;
    reg [5:1]  stage_first;
    reg [5:1]  stage_last;
    reg [3:1]  stage_valid;
    reg [9:0]  stage_term;

    wire       read_last = &read_index;
    wire       slot_valid = slot_mask[read_index[10:6]];
    wire       pass_end = stage_active[5] & stage_last[5];
    wire [1:0] term_select = stage_term[5:4];
    wire [1:0] term_accumulate = stage_term[9:8];

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
            reading <= 1'b0;
            stage_active <= 5'b0;
            pass_done <= 1'b0;
        end else begin
            pass_busy <= pass_start | (pass_busy & ~pass_stop & ~pass_end);
            reading <= pass_start | (reading & ~pass_stop & ~read_last);
            stage_active <= pass_stop ? 5'b0 : {stage_active[4:1], reading};
            pass_done <= pass_end & ~pass_stop;
        end
    end

    always @(posedge clk) begin
        if (pass_start)
            read_index <= 11'd0;
        else if (reading)
            read_index <= read_index + 11'd1;
    end

    // Carry term, slot and entry flags down the pipeline
    always @(posedge clk) begin
        stage_first <= {stage_first[4:1], read_index[10:2] == 9'd0};
        stage_last <= {stage_last[4:1], read_last};
        stage_valid <= {stage_valid[2:1], slot_valid};
        stage_term <= {stage_term[7:0], read_index[1:0]};
    end

    // Count valid slots of the pass
    always @(posedge clk) begin
        if (!rst_n)
            pass_slots <= 6'd0;
        else if (pass_start)
            pass_slots <= 6'd0;
        else if (reading & (read_index[5:0] == 6'd0) & slot_valid)
            pass_slots <= pass_slots + 6'd1;
    end

    // Count abandoned passes
    always @(posedge clk) begin
        if (!rst_n)
            abandoned <= 16'd0;
        else if (counter_clear)
            abandoned <= 16'd0;
        else if (sof & pass_busy & ~&abandoned)
            abandoned <= abandoned + 16'd1;
    end

    // Drive the store ports, correlator writes first
    always @(posedge clk) begin
        if (!rst_n) begin
            seg_men <= 4'b0;
            seg_wen <= 4'b0;
            seg_ren <= 4'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                seg_men[i] <= seg_wr_valid | (reading & (read_index[1:0] == i[1:0]));
                seg_wen[i] <= seg_wr_valid;
                seg_ren[i] <= ~seg_wr_valid & reading & (read_index[1:0] == i[1:0]);
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (seg_wr_valid) begin
                seg_addr[9*i +: 9] <= seg_wr_addr;
                seg_din[32*i +: 32] <= seg_wr_data[32*i +: 32];
            end else if (reading & (read_index[1:0] == i[1:0]))
                seg_addr[9*i +: 9] <= read_index[10:2];
        end
    end

    // Gate the pass data path
    wire pass_clk;

    xpic_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    // Capture the store outputs
    reg [127:0] store_word;

    always @(posedge pass_clk) begin
        store_word <= seg_dout;
    end

    // Address T[k] in an entry's third cycle and T[255 - k], the inverted index,
    // in its fourth, so that one table serves both halves of the phasor
    reg  [15:0] phase;
    wire [7:0]  sine_index = phase[13:6] ^ {8{read_index[0]}};
    reg  [14:0] sine_word;

    // Look up round(32767 * sin((2k + 1) * pi / 1024)) for k = 0 to 255
    always @(*) begin
        case (sine_index)
            8'd0: sine_word = 15'd101;
            8'd1: sine_word = 15'd302;
            8'd2: sine_word = 15'd503;
            8'd3: sine_word = 15'd704;
            8'd4: sine_word = 15'd905;
            8'd5: sine_word = 15'd1106;
            8'd6: sine_word = 15'd1307;
            8'd7: sine_word = 15'd1507;
            8'd8: sine_word = 15'd1708;
            8'd9: sine_word = 15'd1909;
            8'd10: sine_word = 15'd2110;
            8'd11: sine_word = 15'd2310;
            8'd12: sine_word = 15'd2511;
            8'd13: sine_word = 15'd2711;
            8'd14: sine_word = 15'd2911;
            8'd15: sine_word = 15'd3112;
            8'd16: sine_word = 15'd3312;
            8'd17: sine_word = 15'd3512;
            8'd18: sine_word = 15'd3712;
            8'd19: sine_word = 15'd3911;
            8'd20: sine_word = 15'd4111;
            8'd21: sine_word = 15'd4310;
            8'd22: sine_word = 15'd4509;
            8'd23: sine_word = 15'd4708;
            8'd24: sine_word = 15'd4907;
            8'd25: sine_word = 15'd5106;
            8'd26: sine_word = 15'd5305;
            8'd27: sine_word = 15'd5503;
            8'd28: sine_word = 15'd5701;
            8'd29: sine_word = 15'd5899;
            8'd30: sine_word = 15'd6096;
            8'd31: sine_word = 15'd6294;
            8'd32: sine_word = 15'd6491;
            8'd33: sine_word = 15'd6688;
            8'd34: sine_word = 15'd6885;
            8'd35: sine_word = 15'd7081;
            8'd36: sine_word = 15'd7277;
            8'd37: sine_word = 15'd7473;
            8'd38: sine_word = 15'd7669;
            8'd39: sine_word = 15'd7864;
            8'd40: sine_word = 15'd8059;
            8'd41: sine_word = 15'd8254;
            8'd42: sine_word = 15'd8448;
            8'd43: sine_word = 15'd8642;
            8'd44: sine_word = 15'd8836;
            8'd45: sine_word = 15'd9030;
            8'd46: sine_word = 15'd9223;
            8'd47: sine_word = 15'd9416;
            8'd48: sine_word = 15'd9608;
            8'd49: sine_word = 15'd9800;
            8'd50: sine_word = 15'd9992;
            8'd51: sine_word = 15'd10183;
            8'd52: sine_word = 15'd10374;
            8'd53: sine_word = 15'd10564;
            8'd54: sine_word = 15'd10754;
            8'd55: sine_word = 15'd10944;
            8'd56: sine_word = 15'd11133;
            8'd57: sine_word = 15'd11322;
            8'd58: sine_word = 15'd11511;
            8'd59: sine_word = 15'd11699;
            8'd60: sine_word = 15'd11886;
            8'd61: sine_word = 15'd12074;
            8'd62: sine_word = 15'd12260;
            8'd63: sine_word = 15'd12446;
            8'd64: sine_word = 15'd12632;
            8'd65: sine_word = 15'd12817;
            8'd66: sine_word = 15'd13002;
            8'd67: sine_word = 15'd13187;
            8'd68: sine_word = 15'd13370;
            8'd69: sine_word = 15'd13554;
            8'd70: sine_word = 15'd13736;
            8'd71: sine_word = 15'd13919;
            8'd72: sine_word = 15'd14101;
            8'd73: sine_word = 15'd14282;
            8'd74: sine_word = 15'd14462;
            8'd75: sine_word = 15'd14643;
            8'd76: sine_word = 15'd14822;
            8'd77: sine_word = 15'd15001;
            8'd78: sine_word = 15'd15180;
            8'd79: sine_word = 15'd15358;
            8'd80: sine_word = 15'd15535;
            8'd81: sine_word = 15'd15712;
            8'd82: sine_word = 15'd15888;
            8'd83: sine_word = 15'd16063;
            8'd84: sine_word = 15'd16238;
            8'd85: sine_word = 15'd16413;
            8'd86: sine_word = 15'd16586;
            8'd87: sine_word = 15'd16759;
            8'd88: sine_word = 15'd16932;
            8'd89: sine_word = 15'd17104;
            8'd90: sine_word = 15'd17275;
            8'd91: sine_word = 15'd17445;
            8'd92: sine_word = 15'd17615;
            8'd93: sine_word = 15'd17784;
            8'd94: sine_word = 15'd17953;
            8'd95: sine_word = 15'd18121;
            8'd96: sine_word = 15'd18288;
            8'd97: sine_word = 15'd18454;
            8'd98: sine_word = 15'd18620;
            8'd99: sine_word = 15'd18785;
            8'd100: sine_word = 15'd18950;
            8'd101: sine_word = 15'd19113;
            8'd102: sine_word = 15'd19276;
            8'd103: sine_word = 15'd19438;
            8'd104: sine_word = 15'd19600;
            8'd105: sine_word = 15'd19761;
            8'd106: sine_word = 15'd19921;
            8'd107: sine_word = 15'd20080;
            8'd108: sine_word = 15'd20238;
            8'd109: sine_word = 15'd20396;
            8'd110: sine_word = 15'd20553;
            8'd111: sine_word = 15'd20709;
            8'd112: sine_word = 15'd20865;
            8'd113: sine_word = 15'd21019;
            8'd114: sine_word = 15'd21173;
            8'd115: sine_word = 15'd21326;
            8'd116: sine_word = 15'd21479;
            8'd117: sine_word = 15'd21630;
            8'd118: sine_word = 15'd21781;
            8'd119: sine_word = 15'd21930;
            8'd120: sine_word = 15'd22079;
            8'd121: sine_word = 15'd22227;
            8'd122: sine_word = 15'd22375;
            8'd123: sine_word = 15'd22521;
            8'd124: sine_word = 15'd22667;
            8'd125: sine_word = 15'd22812;
            8'd126: sine_word = 15'd22956;
            8'd127: sine_word = 15'd23099;
            8'd128: sine_word = 15'd23241;
            8'd129: sine_word = 15'd23382;
            8'd130: sine_word = 15'd23522;
            8'd131: sine_word = 15'd23662;
            8'd132: sine_word = 15'd23801;
            8'd133: sine_word = 15'd23938;
            8'd134: sine_word = 15'd24075;
            8'd135: sine_word = 15'd24211;
            8'd136: sine_word = 15'd24346;
            8'd137: sine_word = 15'd24480;
            8'd138: sine_word = 15'd24613;
            8'd139: sine_word = 15'd24746;
            8'd140: sine_word = 15'd24877;
            8'd141: sine_word = 15'd25007;
            8'd142: sine_word = 15'd25137;
            8'd143: sine_word = 15'd25265;
            8'd144: sine_word = 15'd25393;
            8'd145: sine_word = 15'd25519;
            8'd146: sine_word = 15'd25645;
            8'd147: sine_word = 15'd25770;
            8'd148: sine_word = 15'd25893;
            8'd149: sine_word = 15'd26016;
            8'd150: sine_word = 15'd26138;
            8'd151: sine_word = 15'd26259;
            8'd152: sine_word = 15'd26378;
            8'd153: sine_word = 15'd26497;
            8'd154: sine_word = 15'd26615;
            8'd155: sine_word = 15'd26732;
            8'd156: sine_word = 15'd26848;
            8'd157: sine_word = 15'd26962;
            8'd158: sine_word = 15'd27076;
            8'd159: sine_word = 15'd27189;
            8'd160: sine_word = 15'd27300;
            8'd161: sine_word = 15'd27411;
            8'd162: sine_word = 15'd27521;
            8'd163: sine_word = 15'd27629;
            8'd164: sine_word = 15'd27737;
            8'd165: sine_word = 15'd27843;
            8'd166: sine_word = 15'd27949;
            8'd167: sine_word = 15'd28053;
            8'd168: sine_word = 15'd28157;
            8'd169: sine_word = 15'd28259;
            8'd170: sine_word = 15'd28360;
            8'd171: sine_word = 15'd28460;
            8'd172: sine_word = 15'd28560;
            8'd173: sine_word = 15'd28658;
            8'd174: sine_word = 15'd28755;
            8'd175: sine_word = 15'd28850;
            8'd176: sine_word = 15'd28945;
            8'd177: sine_word = 15'd29039;
            8'd178: sine_word = 15'd29131;
            8'd179: sine_word = 15'd29223;
            8'd180: sine_word = 15'd29313;
            8'd181: sine_word = 15'd29403;
            8'd182: sine_word = 15'd29491;
            8'd183: sine_word = 15'd29578;
            8'd184: sine_word = 15'd29664;
            8'd185: sine_word = 15'd29749;
            8'd186: sine_word = 15'd29832;
            8'd187: sine_word = 15'd29915;
            8'd188: sine_word = 15'd29997;
            8'd189: sine_word = 15'd30077;
            8'd190: sine_word = 15'd30156;
            8'd191: sine_word = 15'd30234;
            8'd192: sine_word = 15'd30311;
            8'd193: sine_word = 15'd30387;
            8'd194: sine_word = 15'd30462;
            8'd195: sine_word = 15'd30535;
            8'd196: sine_word = 15'd30607;
            8'd197: sine_word = 15'd30679;
            8'd198: sine_word = 15'd30749;
            8'd199: sine_word = 15'd30818;
            8'd200: sine_word = 15'd30885;
            8'd201: sine_word = 15'd30952;
            8'd202: sine_word = 15'd31017;
            8'd203: sine_word = 15'd31082;
            8'd204: sine_word = 15'd31145;
            8'd205: sine_word = 15'd31206;
            8'd206: sine_word = 15'd31267;
            8'd207: sine_word = 15'd31327;
            8'd208: sine_word = 15'd31385;
            8'd209: sine_word = 15'd31442;
            8'd210: sine_word = 15'd31498;
            8'd211: sine_word = 15'd31553;
            8'd212: sine_word = 15'd31607;
            8'd213: sine_word = 15'd31659;
            8'd214: sine_word = 15'd31710;
            8'd215: sine_word = 15'd31760;
            8'd216: sine_word = 15'd31809;
            8'd217: sine_word = 15'd31857;
            8'd218: sine_word = 15'd31903;
            8'd219: sine_word = 15'd31949;
            8'd220: sine_word = 15'd31993;
            8'd221: sine_word = 15'd32036;
            8'd222: sine_word = 15'd32077;
            8'd223: sine_word = 15'd32118;
            8'd224: sine_word = 15'd32157;
            8'd225: sine_word = 15'd32195;
            8'd226: sine_word = 15'd32232;
            8'd227: sine_word = 15'd32267;
            8'd228: sine_word = 15'd32302;
            8'd229: sine_word = 15'd32335;
            8'd230: sine_word = 15'd32367;
            8'd231: sine_word = 15'd32397;
            8'd232: sine_word = 15'd32427;
            8'd233: sine_word = 15'd32455;
            8'd234: sine_word = 15'd32482;
            8'd235: sine_word = 15'd32508;
            8'd236: sine_word = 15'd32533;
            8'd237: sine_word = 15'd32556;
            8'd238: sine_word = 15'd32578;
            8'd239: sine_word = 15'd32599;
            8'd240: sine_word = 15'd32619;
            8'd241: sine_word = 15'd32637;
            8'd242: sine_word = 15'd32655;
            8'd243: sine_word = 15'd32671;
            8'd244: sine_word = 15'd32685;
            8'd245: sine_word = 15'd32699;
            8'd246: sine_word = 15'd32711;
            8'd247: sine_word = 15'd32722;
            8'd248: sine_word = 15'd32732;
            8'd249: sine_word = 15'd32741;
            8'd250: sine_word = 15'd32748;
            8'd251: sine_word = 15'd32755;
            8'd252: sine_word = 15'd32759;
            8'd253: sine_word = 15'd32763;
            8'd254: sine_word = 15'd32766;
            8'd255: sine_word = 15'd32767;
        endcase
    end

    // Step the phase, then build the phasor from T[k] and T[255 - k]
    reg  [14:0]        sine_low;
    reg  signed [15:0] cosine;
    reg  signed [15:0] sine;

    wire        quadrant_odd = phase[14];
    wire [14:0] cosine_magnitude = quadrant_odd ? sine_low : sine_word;
    wire [14:0] sine_magnitude = quadrant_odd ? sine_word : sine_low;
    wire        cosine_negative = phase[15] ^ phase[14];
    wire        sine_negative = phase[15];

    always @(posedge pass_clk) begin
        if (reading & (read_index[1:0] == 2'd1)) begin
            if (read_index[5:2] == 4'd0)
                phase <= phase_table[read_index[10:6]];
            else
                phase <= phase + frame_delta;
        end

        if (reading & (read_index[1:0] == 2'd2))
            sine_low <= sine_word;

        if (reading & (read_index[1:0] == 2'd3)) begin
            cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
            sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
        end
    end

    // Select the term, zero for an invalid slot
    reg signed [15:0] term_real;
    reg signed [15:0] term_imag;

    wire [31:0] term_word = store_word[{term_select, 5'd0} +: 32];

    always @(posedge pass_clk) begin
        term_real <= stage_valid[3] ? term_word[15:0] : 16'd0;
        term_imag <= stage_valid[3] ? term_word[31:16] : 16'd0;
    end

    // Derotate and round
    reg signed [16:0] derotated_real;
    reg signed [16:0] derotated_imag;

    wire signed [31:0] sum_real = term_real * cosine + term_imag * sine + 32'sd16384;
    wire signed [31:0] sum_imag = term_imag * cosine - term_real * sine + 32'sd16384;

    always @(posedge pass_clk) begin
        derotated_real <= sum_real[31:15];
        derotated_imag <= sum_imag[31:15];
    end

    // Accumulate each term, restarting at the first entry
    // Only live terms load the accumulators, so pass_h holds after pass_done
    // until the next pass reaches its first entry.
    reg signed [26:0] accumulator_real [0:3];
    reg signed [26:0] accumulator_imag [0:3];

    wire signed [26:0] base_real = stage_first[5] ? 27'sd0 : accumulator_real[term_accumulate];
    wire signed [26:0] base_imag = stage_first[5] ? 27'sd0 : accumulator_imag[term_accumulate];

    always @(posedge pass_clk) begin
        if (stage_active[5]) begin
            accumulator_real[term_accumulate] <= base_real + {{10{derotated_real[16]}}, derotated_real};
            accumulator_imag[term_accumulate] <= base_imag + {{10{derotated_imag[16]}}, derotated_imag};
        end
    end

    // Pack the results
    assign pass_h[26:0] = accumulator_real[0];
    assign pass_h[53:27] = accumulator_imag[0];
    assign pass_h[80:54] = accumulator_real[1];
    assign pass_h[107:81] = accumulator_imag[1];
    assign pass_h[134:108] = accumulator_real[2];
    assign pass_h[161:135] = accumulator_imag[2];
    assign pass_h[188:162] = accumulator_real[3];
    assign pass_h[215:189] = accumulator_imag[3];

endmodule
