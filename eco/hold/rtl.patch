diff -ruN a/rtl/xpic.v b/rtl/xpic.v
--- a/rtl/xpic.v
+++ b/rtl/xpic.v
@@ -88,6 +88,7 @@
     // Configuration copy in the core
     wire        cfg_valid;
     wire        cfg_enable;
+    wire        cfg_hold;
     wire [3:0]  cfg_code;
     wire [5:0]  cfg_min_slots;
     wire [31:0] cfg_floor;
@@ -109,6 +110,7 @@
     wire            sym_header;
     wire            sym_sof_load;
     wire            sym_sof_enable;
+    wire            sym_sof_hold;
 
     xpic_despreader #(.CHIP_LANES(L)) u_despreader (
         .clk               (clk),
@@ -119,6 +121,7 @@
         .beat_user         (beat_user),
         .cfg_valid         (cfg_valid),
         .cfg_enable        (cfg_enable),
+        .cfg_hold          (cfg_hold),
         .cfg_code          (cfg_code),
         .cfg_min_slots     (cfg_min_slots),
         .cfg_floor         (cfg_floor),
@@ -137,7 +140,8 @@
         .sym_sof           (sym_sof),
         .sym_header        (sym_header),
         .sym_sof_load      (sym_sof_load),
-        .sym_sof_enable    (sym_sof_enable)
+        .sym_sof_enable    (sym_sof_enable),
+        .sym_sof_hold      (sym_sof_hold)
     );
 
     // Header correlator bank and pilot stores
@@ -306,6 +310,7 @@
         .cancel         (pilot_written),
         .sym_sof_load   (sym_sof_load),
         .sym_sof_enable (sym_sof_enable),
+        .sym_sof_hold   (sym_sof_hold),
         .counter_clear  (counter_clear),
         .w0             (w0),
         .w1             (w1),
@@ -378,6 +383,7 @@
         .rst_n          (core_rst_n),
         .cfg_valid      (cfg_valid),
         .cfg_enable     (cfg_enable),
+        .cfg_hold       (cfg_hold),
         .cfg_code       (cfg_code),
         .cfg_min_slots  (cfg_min_slots),
         .cfg_floor      (cfg_floor),
diff -ruN a/rtl/xpic_apb_regs.v b/rtl/xpic_apb_regs.v
--- a/rtl/xpic_apb_regs.v
+++ b/rtl/xpic_apb_regs.v
@@ -17,6 +17,7 @@
     input  wire        rst_n,
     output reg         cfg_valid,
     output reg         cfg_enable,
+    output reg         cfg_hold,
     output reg  [3:0]  cfg_code,
     output reg  [5:0]  cfg_min_slots,
     output reg  [31:0] cfg_floor,
@@ -39,7 +40,7 @@
     // Handshake toggles and held data
     reg        config_request;
     reg        config_ack;
-    reg [42:0] config_hold;
+    reg [43:0] config_hold;
     reg        access_request;
     reg        access_ack;
     reg        hold_write;
@@ -103,6 +104,7 @@
 
     // Configuration registers
     reg        reg_enable;
+    reg        reg_hold;
     reg [3:0]  reg_code;
     reg [5:0]  reg_min_slots;
     reg [31:0] reg_floor;
@@ -110,12 +112,16 @@
     always @(posedge apb_pclk) begin
         if (!apb_rst_n) begin
             reg_enable    <= 1'b0;
+            reg_hold      <= 1'b0;
             reg_code      <= 4'd0;
             reg_min_slots <= 6'd8;
             reg_floor     <= 32'h10;
         end else if (config_write) begin
             case (word[1:0])
-                2'd0: reg_enable <= apb_pwdata[0];
+                2'd0: begin
+                    reg_enable <= apb_pwdata[0];
+                    reg_hold   <= apb_pwdata[1];
+                end
                 2'd1: reg_code <= apb_pwdata[3:0];
                 2'd2: reg_min_slots <= apb_pwdata[5:0];
                 default: reg_floor <= apb_pwdata;
@@ -128,7 +134,7 @@
 
     always @(*) begin
         case (word)
-            10'd0: local_rdata = {31'd0, reg_enable};
+            10'd0: local_rdata = {30'd0, reg_hold, reg_enable};
             10'd1: local_rdata = {28'd0, reg_code};
             10'd2: local_rdata = {26'd0, reg_min_slots};
             10'd3: local_rdata = reg_floor;
@@ -178,7 +184,7 @@
 
     always @(posedge apb_pclk) begin
         if (config_load) begin
-            config_hold <= {reg_enable, reg_code, reg_min_slots, reg_floor};
+            config_hold <= {reg_hold, reg_enable, reg_code, reg_min_slots, reg_floor};
         end
     end
 
@@ -296,12 +302,14 @@
         if (!rst_n) begin
             cfg_valid     <= 1'b0;
             cfg_enable    <= 1'b0;
+            cfg_hold      <= 1'b0;
             cfg_code      <= 4'd0;
             cfg_min_slots <= 6'd8;
             cfg_floor     <= 32'h10;
         end else if (config_take) begin
             cfg_valid     <= 1'b1;
             cfg_enable    <= config_hold[42];
+            cfg_hold      <= config_hold[43];
             cfg_code      <= config_hold[41:38];
             cfg_min_slots <= config_hold[37:32];
             cfg_floor     <= config_hold[31:0];
diff -ruN a/rtl/xpic_despreader.v b/rtl/xpic_despreader.v
--- a/rtl/xpic_despreader.v
+++ b/rtl/xpic_despreader.v
@@ -13,6 +13,7 @@
 
     input  wire                     cfg_valid,
     input  wire                     cfg_enable,
+    input  wire                     cfg_hold,
     input  wire [3:0]               cfg_code,
     input  wire [5:0]               cfg_min_slots,
     input  wire [31:0]              cfg_floor,
@@ -34,7 +35,8 @@
     output reg                      sym_sof,
     output reg                      sym_header,
     output wire                     sym_sof_load,
-    output wire                     sym_sof_enable
+    output wire                     sym_sof_enable,
+    output wire                     sym_sof_hold
 );
 
     localparam L = CHIP_LANES;
@@ -46,6 +48,7 @@
     // A copy that changes in the cycle of a start of frame must not reach that frame.
     reg        copy_valid;
     reg        copy_enable;
+    reg        copy_hold;
     reg [3:0]  copy_code;
     reg [5:0]  copy_min_slots;
     reg [31:0] copy_floor;
@@ -60,6 +63,7 @@
 
     always @(posedge clk) begin
         copy_enable    <= cfg_enable;
+        copy_hold      <= cfg_hold;
         copy_code      <= cfg_code;
         copy_min_slots <= cfg_min_slots;
         copy_floor     <= cfg_floor;
@@ -73,6 +77,7 @@
     wire keep        = frame_start | (take & started);
 
     // Latch the frame settings
+    reg       frame_hold;
     reg [3:0] frame_code;
     reg [1:0] frame_sf;
     reg [1:0] frame_variant;
@@ -81,9 +86,11 @@
         if (!rst_n) begin
             started      <= 1'b0;
             frame_enable <= 1'b0;
+            frame_hold   <= 1'b0;
         end else if (frame_start) begin
             started      <= 1'b1;
             frame_enable <= copy_enable;
+            frame_hold   <= copy_hold;
         end
     end
 
@@ -272,5 +279,6 @@
     // Announce the first symbol of a frame to the estimator
     assign sym_sof_load   = load & chips_last & symbol_sof;
     assign sym_sof_enable = frame_enable;
+    assign sym_sof_hold   = frame_hold;
 
 endmodule
diff -ruN a/rtl/xpic_estimator.v b/rtl/xpic_estimator.v
--- a/rtl/xpic_estimator.v
+++ b/rtl/xpic_estimator.v
@@ -12,6 +12,7 @@
     input  wire         cancel,
     input  wire         sym_sof_load,
     input  wire         sym_sof_enable,
+    input  wire         sym_sof_hold,
     input  wire         counter_clear,
     output reg  [31:0]  w0,
     output reg  [31:0]  w1,
@@ -216,6 +217,10 @@
     end
 
     // Coefficients in use, switched as the start of frame enters the canceller
+    // The hold term joins pending, a register output, rather than the late
+    // start-of-frame load from the output stage.
+    wire take_ready = pending && !sym_sof_hold;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             w0 <= 32'd0;
@@ -223,7 +228,7 @@
         end else if (sym_sof_load && !sym_sof_enable) begin
             w0 <= 32'd0;
             w1 <= 32'd0;
-        end else if (sym_sof_load && pending && !cancel) begin
+        end else if (sym_sof_load && take_ready && !cancel) begin
             w0 <= pending_w[31:0];
             w1 <= pending_w[63:32];
         end
