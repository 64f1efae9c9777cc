--- a/rtl/xpic.v
+++ b/rtl/xpic.v
@@ -376,6 +376,7 @@
         .apb_pslverr    (apb_pslverr),
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .rst_pin_n      (rst_n),
         .cfg_valid      (cfg_valid),
         .cfg_enable     (cfg_enable),
         .cfg_code       (cfg_code),
--- a/rtl/xpic_apb_regs.v
+++ b/rtl/xpic_apb_regs.v
@@ -15,6 +15,7 @@
 
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        rst_pin_n,
     output reg         cfg_valid,
     output reg         cfg_enable,
     output reg  [3:0]  cfg_code,
@@ -48,8 +49,11 @@
     reg [31:0] hold_wdata;
     reg [31:0] core_rdata;
 
-    // Synchronize the core reset and acknowledges
+    // Synchronize the core reset, the core's reset pin and acknowledges
+    // The pin rises ahead of the core's held reset, so the APB side knows
+    // that a core reset is ending before the held reset reaches it.
     wire       core_up;
+    wire       core_pin_up;
     wire [1:0] ack_sync;
 
     xpic_sync u_core_up_sync (
@@ -58,6 +62,12 @@
         .q   (core_up)
     );
 
+    xpic_sync u_core_pin_sync (
+        .clk (apb_pclk),
+        .d   (rst_pin_n),
+        .q   (core_pin_up)
+    );
+
     xpic_sync #(.WIDTH(2)) u_ack_sync (
         .clk (apb_pclk),
         .d   ({access_ack, config_ack}),
@@ -97,7 +107,9 @@
     assign word         = apb_paddr[11:2];
     assign core_word    = apb_paddr[11] || (word >= 10'd4 && word <= 10'd11);
     assign local_done   = start && !core_word;
-    assign core_refused = start && core_word && !core_up;
+    // A core access waits while the core's reset ends, and is refused only
+    // while both the core's held reset and its pin are seen low.
+    assign core_refused = start && core_word && !core_up && !core_pin_up;
     assign access_begin = start && core_word && core_up;
     assign config_write = start && apb_pwrite && word <= 10'd3;
 
