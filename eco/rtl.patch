diff -ruN a/rtl/xpic.v b/rtl/xpic.v
--- a/rtl/xpic.v
+++ b/rtl/xpic.v
@@ -317,6 +317,8 @@
     wire [L-1:0]    lane_valid;
     wire [48*L-1:0] lane_y;
     wire [2*L-1:0]  lane_user;
+    wire [L-1:0]    lane_clipped;
+    wire [15:0]     saturated;
 
     genvar lane;
     generate
@@ -333,7 +335,8 @@
                 .w1        (w1),
                 .out_valid (lane_valid[lane]),
                 .out_user  (lane_user[2*lane+1:2*lane]),
-                .out_y     (lane_y[48*lane+47:48*lane])
+                .out_y       (lane_y[48*lane+47:48*lane]),
+                .out_clipped (lane_clipped[lane])
             );
         end
     endgenerate
@@ -347,7 +350,10 @@
         .in_keep       (lane_valid),
         .in_user       (lane_user[1:0]),
         .in_data       (lane_y),
+        .in_clipped    (lane_clipped),
         .advance       (advance),
+        .counter_clear (counter_clear),
+        .saturated     (saturated),
         .m_axis_tdata  (m_axis_tdata),
         .m_axis_tkeep  (m_axis_tkeep),
         .m_axis_tuser  (m_axis_tuser),
@@ -387,6 +393,7 @@
         .abandoned      (abandoned),
         .w0             (w0),
         .w1             (w1),
+        .saturated      (saturated),
         .counter_clear  (counter_clear)
     );
 
diff -ruN a/rtl/xpic_apb_regs.v b/rtl/xpic_apb_regs.v
--- a/rtl/xpic_apb_regs.v
+++ b/rtl/xpic_apb_regs.v
@@ -32,6 +32,7 @@
     input  wire [15:0] abandoned,
     input  wire [31:0] w0,
     input  wire [31:0] w1,
+    input  wire [15:0] saturated,
     output reg         counter_clear
 );
 
@@ -94,7 +95,7 @@
 
     assign start        = apb_rst_n && apb_psel && !apb_pready && !access_active;
     assign word         = apb_paddr[11:2];
-    assign core_word    = apb_paddr[11] || (word >= 10'd4 && word <= 10'd10);
+    assign core_word    = apb_paddr[11] || (word >= 10'd4 && word <= 10'd11);
     assign local_done   = start && !core_word;
     assign core_refused = start && core_word && !core_up;
     assign access_begin = start && core_word && core_up;
@@ -363,6 +364,7 @@
             4'd7: status_rdata = {16'd0, abandoned};
             4'd8: status_rdata = w0;
             4'd9: status_rdata = w1;
+            4'd11: status_rdata = {16'd0, saturated};
             default: status_rdata = 32'd0;
         endcase
     end
diff -ruN a/rtl/xpic_canceller_lane.v b/rtl/xpic_canceller_lane.v
--- a/rtl/xpic_canceller_lane.v
+++ b/rtl/xpic_canceller_lane.v
@@ -12,7 +12,8 @@
     input  wire [31:0] w1,
     output reg         out_valid,
     output reg  [1:0]  out_user,
-    output wire [47:0] out_y
+    output wire [47:0] out_y,
+    output reg         out_clipped
 );
 
     // Despread pair
@@ -95,6 +96,17 @@
         end
     endfunction
 
+    // Flag a component that saturation replaces
+    function clipped;
+        input [12:0] x;
+        input [29:0] product;
+        reg   [15:0] rounded;
+        begin
+            rounded = {{3{x[12]}}, x} - product[29:14] - {15'd0, product[13] & (|product[12:0])};
+            clipped = rounded[15:11] != {5{rounded[15]}};
+        end
+    endfunction
+
     // Result stage
     reg [11:0] y0_re;
     reg [11:0] y0_im;
@@ -108,6 +120,11 @@
         y1_im <= cancel(m_x1_im, p1_im);
     end
 
+    // Keep the flag beside y, so that it stays with its symbol while the lane is gated
+    always @(posedge data_clk) begin
+        out_clipped <= clipped(m_x0_re, p0_re) | clipped(m_x0_im, p0_im) | clipped(m_x1_re, p1_re) | clipped(m_x1_im, p1_im);
+    end
+
     assign out_y = {y1_im, y1_re, y0_im, y0_re};
 
 endmodule
diff -ruN a/rtl/xpic_output.v b/rtl/xpic_output.v
--- a/rtl/xpic_output.v
+++ b/rtl/xpic_output.v
@@ -11,8 +11,12 @@
     input  wire [CHIP_LANES-1:0]    in_keep,
     input  wire [1:0]               in_user,
     input  wire [48*CHIP_LANES-1:0] in_data,
+    input  wire [CHIP_LANES-1:0]    in_clipped,
     output reg                      advance,
 
+    input  wire                     counter_clear,
+    output reg  [15:0]              saturated,
+
     output reg  [48*CHIP_LANES-1:0] m_axis_tdata,
     output wire [6*CHIP_LANES-1:0]  m_axis_tkeep,
     output reg  [1:0]               m_axis_tuser,
@@ -56,6 +60,30 @@
         end
     end
 
+    // Count clipped symbols as the output register takes them
+    // The count leads the port by up to four beats, since m_axis_tready must drive only the skid buffer.
+    reg  [1:0]  clipped_symbols;
+    wire [16:0] saturated_sum = {1'b0, saturated} + {15'd0, clipped_symbols};
+
+    integer symbol;
+
+    always @(*) begin
+        clipped_symbols = 2'd0;
+        for (symbol = 0; symbol < L; symbol = symbol + 1) begin
+            clipped_symbols = clipped_symbols + {1'b0, in_keep[symbol] & in_clipped[symbol]};
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            saturated <= 16'd0;
+        end else if (counter_clear) begin
+            saturated <= 16'd0;
+        end else if (advance) begin
+            saturated <= saturated_sum[16] ? 16'hffff : saturated_sum[15:0];
+        end
+    end
+
     // Buffer occupancy, the port register included
     reg [1:0] fill;
     reg       read_ptr;
