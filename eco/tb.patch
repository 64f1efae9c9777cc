diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,6 +16,11 @@
 directed steps pick. With L = 1 a run reads the case ``NAME_l1`` for the case
 ``NAME`` named below, and with L = 2 it reads ``NAME`` itself.
 
+Case folders are read below ``tests/cases`` in the folder where the run
+starts. The define ``XPIC_CASES``, a quoted path, names another folder. The
+bench of release 1.1 sets it in ``eco/design.json`` to the patched copy of the
+cases, because the sign-off runs every bench from the project root.
+
 You can synthesize and test the two-lane variant from an empty build folder
 with one command::
 
@@ -69,7 +74,7 @@
 carries chips above lane L - 1, or whose expected beats have bits set above
 it, is refused. The checker goes on after a mismatch, so you see the first failing beat with
 its index and the count of all failures. A missing or extra beat fails, and after
-the stream has drained and 4,000 more cycles have passed the six registers of
+the stream has drained and 4,000 more cycles have passed the seven registers of
 ``regs.hex`` are read and compared. The bench also checks at every edge that
 ``m_axis`` holds while ``m_axis_tvalid`` is low and while a beat waits for
 ready, that the control outputs carry no unknown bits after reset, and that
@@ -83,7 +88,9 @@
 configuration at its defaults, or no solve since the last reset), so the
 expected symbol is the despread sum saturated to 12 bits. The exceptions are
 at the end of ``guards``, where solves give coefficients of exactly 1.0 or
--1.0 and the expected symbols are x0 - w x1 and x1 - w x0. Where a
+-1.0 and the expected symbols are x0 - w x1 and x1 - w x0, and the frames
+after the coupled solve of the saturated-symbol tests, which take the
+coefficients read back from ``W0`` and ``W1``. Where a
 configuration write or a solve can arrive together with a start of frame, the
 frame may take either copy or either coefficient, but all of its beats must
 take the same one.
@@ -107,8 +114,9 @@
     build/bench/xpic_tb +test=workload +period_ns=8.695
 
 The same sources run in the team simulator (see tools/README.rst). All twelve
-runs take about 7 s together in Verilator at L = 1, after a build of about
-a minute.
+runs take about 10 s together in Verilator at L = 1 and about 7 s at L = 2.
+With the bench of release 1.1 the build above took about 15 minutes with four
+jobs (add ``-j 4``).
 
 .. list-table:: Plusargs
    :header-rows: 1
@@ -151,9 +159,10 @@
        power.
      - R15
    * - ``backpressure``
-     - spreading
+     - spreading, fullscale
      - Ready sweep inside the first frame at spreading factor 4, then random
-       ready with random valid gaps and stalls.
+       ready with random valid gaps and stalls. Then case fullscale with
+       random ready, gaps and stalls.
      - R1
    * - ``spreading``
      - spreading
@@ -247,6 +256,97 @@
 compared in full up to the end of that frame, and on ``tuser`` and ``tkeep``
 after it, since the case file assumes no such write.
 
+Saturated-symbol count
+----------------------
+
+Release 1.1 adds ``SATURATED`` at 0x02C. Every case run compares it with
+``regs.hex`` after the drain, so the reference model checks it in
+``workload``, ``backpressure``, ``spreading``, ``carrier``, ``guards``,
+``fullscale``, ``cut``, ``core_reset`` and ``gating``. Only case
+``fullscale`` clips, with each of the four parts clipped alone in some
+symbols. The runs that send their own frames compare it with the bench's own
+reference, which rounds and saturates y0 and y1 as the block specification
+gives and counts the clipped symbols of the beats that leave the port.
+
+Two chip patterns give clipped symbols:
+
+* At zero coefficients, spreading factor 4 under ``CODE`` 1111 turns four
+  chips of -512 into 2,048, which clips, and three chips of -512 with one of
+  -511 into 2,047, which does not. Each part takes one of these or random
+  chips.
+* After one frame whose polarization 0 carries (-100 - 100j) and
+  polarization 1 carries 60 times the sum of both pilots, the block solves
+  to W0 = -1.667 - 1.667j (0x95559555) and W1 near -0.3 + 0.3j. Chips at full
+  scale then drive one part of y0 past either end of the range at spreading
+  factor 1, so that both symbols of a two-lane beat can clip. Two further
+  symbols put the real part of y0 between 2,047 and 2,047.5 and between
+  -2,049 and -2,048.5, where the product's rounding bit decides the count.
+
+.. list-table:: Tests of the count
+   :header-rows: 1
+   :widths: 14 70
+
+   * - run
+     - test
+   * - ``backpressure``
+     - Case fullscale with random ready, valid gaps and stalls. Then three
+       frames at spreading factor 1, the outer two with 60% steered symbols
+       and the rounding edges, the middle one clipped in every symbol. In the
+       middle frame ``m_axis_tready`` is held low for 60 cycles, and a read
+       must give the count of the beats passed plus the four beats that the
+       output register and the skid buffer hold. A
+       ``CLEAR`` in the stall must leave 0, and after random ready and the
+       drain the count must lack those four beats. At L = 2 some beats must
+       carry two clipped symbols.
+   * - ``fullscale``
+     - 65,534 clipped symbols, then one beat (two symbols at L = 2) must give
+       65,535, and 64 more must leave it there. ``CLEAR`` then gives 0.
+   * - ``core_reset``
+     - A core reset in frames of clipped symbols. While it is held, a read of
+       0x02C and a ``CLEAR`` must end with ``apb_pslverr``. A read in the
+       first APB cycle after the release must end with ``apb_pslverr`` or
+       read 0, the count must read 0 1.5 us later, and it must then count the
+       frames sent after the reset.
+   * - ``apb_reset``
+     - An APB reset in frames of clipped symbols. A read in the first cycle
+       after the release must complete without error and read at least the
+       value before the reset, and after the drain the count must hold every
+       clipped symbol of the stream.
+   * - ``apb_map``
+     - Reset value, a write that is ignored, 0x02C no longer among the
+       unmapped addresses (0x030 and 0x034 stand in), ``CLEAR`` without and
+       with bit 0. Then 24 trials of ``CLEAR`` against a burst of 48 beats of
+       clipped symbols, one beat a cycle, with the count at 1 or more before
+       each. The count must not exceed the burst's symbols afterwards, and
+       some clear must land inside a burst.
+
+The sign-off's mutant draw on the RTL of release 1.1 holds one mutant of the
+new logic, bit 6 of the subtraction ahead of the rounding bit in the clip flag
+stuck at 1. It changes the flag only at the two rounding edges above, and the
+stall test of ``backpressure`` catches it. The draw also holds a survivor
+outside the new logic, ``!kill`` stuck at 1 in the estimator's
+``solve_done``. It counts a solve that a pilot write or a disabled frame
+cancels in the solve's last cycle, and no run aims either at that cycle.
+
+.. list-table:: Results of release 1.1
+   :header-rows: 1
+
+   * - result
+     - L = 1
+     - L = 2
+   * - testbench runs passed
+     - 12 of 12 in the simulator and in Verilator
+     - 12 of 12 in the simulator and in Verilator
+   * - Verilator time of all runs
+     - 10.3 s
+     - 6.8 s
+   * - mutants caught (all, control)
+     - 27 of 30, 19 of 20
+     -
+   * - lines and branches covered
+     - 100%, 100%
+     -
+
 Figures
 -------
 
@@ -273,6 +373,13 @@
 Some outcomes cannot be pinned down from the ports, and the bench checks
 them only as far as stated here.
 
+* ``CLEAR`` against a ``SATURATED`` increment is aimed at as for
+  ``ABANDONED``. A clear that drops the increment of its own cycle looks like
+  a clear one cycle later, and one that keeps it looks like a clear one cycle
+  earlier, so the trials in ``apb_map`` show only that no clear is lost.
+* The read in a stall expects the output stage to be full, which a stall of
+  60 cycles with the input waiting ensures. The interface allows up to four
+  beats there, and this bench takes the four as exact.
 * A configuration racing a start of frame is checked through ``CODE`` and
   ``ENABLE`` together. In ``edges``, ``CTRL`` is written 0 and a frame is sent
   0 to 80 cycles after a ``CODE`` write starts. The frame carries a pair, and
diff -ruN a/tb/xpic_tb.sv b/tb/xpic_tb.sv
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -20,6 +20,13 @@
     localparam string CASE_SUFFIX  = (L == 1) ? "_l1" : "";
     localparam int    HEADER_BEATS = 1024 / L;
 
+    // Case folders, below the run's own folder unless XPIC_CASES names another
+`ifdef XPIC_CASES
+    localparam string CASES_DIR = `XPIC_CASES;
+`else
+    localparam string CASES_DIR = "tests/cases";
+`endif
+
     // Register map
     localparam logic [11:0] ADDR_CTRL      = 12'h000;
     localparam logic [11:0] ADDR_CODE      = 12'h004;
@@ -32,6 +39,7 @@
     localparam logic [11:0] ADDR_W0        = 12'h020;
     localparam logic [11:0] ADDR_W1        = 12'h024;
     localparam logic [11:0] ADDR_CLEAR     = 12'h028;
+    localparam logic [11:0] ADDR_SATURATED = 12'h02C;
     localparam logic [11:0] ADDR_PILOT     = 12'h800;
 
     // Edges with a reset pin low after which the port handshake outputs of its
@@ -46,6 +54,10 @@
     localparam int READY_HIGH   = 0;
     localparam int READY_RANDOM = 1;
     localparam int READY_SWEEP  = 2;
+    localparam int READY_LOW    = 3;
+
+    // Count of saturated symbols
+    localparam int SATURATED_MAX = 65535;
 
     // Ports
     logic              clk;
@@ -230,7 +242,7 @@
         name = {name, CASE_SUFFIX};
         if ($value$plusargs("case=%s", other)) name = other;
         case_name = name;
-        path = {"tests/cases/", name, "/"};
+        path = {CASES_DIR, "/", name, "/"};
         for (int i = 0; i < 8; i++) begin
             count_mem[i] = 32'hFFFF_FFFF;
             regs_mem[i]  = 32'hFFFF_FFFF;
@@ -259,6 +271,8 @@
             || case_setups > MAX_WRITES || case_changes > MAX_WRITES
             || regs_mem[5] === 32'hFFFF_FFFF || $isunknown(pilot_mem[511]))
             abort($sformatf("case %0s cannot be read from %0s", name, path));
+        if (regs_mem[6] === 32'hFFFF_FFFF)
+            abort($sformatf("case %0s: regs.hex has no SATURATED line, the case predates the count", name));
 
         // Refuse a case written for more lanes than the bench drives
         for (int i = 0; i < case_beats; i++)
@@ -460,12 +474,18 @@
         return value;
     endfunction
 
-    // Despreading reference for frames with coefficients of 0, 1.0 or -1.0
+    // Despreading reference for frames with coefficients of 0, 1.0 or -1.0,
+    // or with the pair read back from W0 and W1
 
     // Code choice: frames starting before code_from take code_old, frames
     // starting after code_sure take code_new, and frames between take either.
     // Frames take the weight ref_weight, or that of weight_plan by frame number,
-    // or else that of weight_plan_alt, together with the newer code.
+    // or else that of weight_plan_alt, together with the newer code. The weight
+    // WEIGHT_READ stands for read_w0 and read_w1.
+    localparam int WEIGHT_READ = 2;
+
+    logic [31:0]  read_w0;
+    logic [31:0]  read_w1;
     logic [3:0]   code_old;
     logic [3:0]   code_new;
     real          code_from;
@@ -490,12 +510,16 @@
     bit           ref_ambiguous;
     logic signed [12:0] ref_acc_a [0:3];
     logic signed [12:0] ref_acc_b [0:3];
+    int           ref_clipped_a;
+    int           ref_clipped_b;
 
     logic [111:0] ref_a_q [$];
     logic [111:0] ref_b_q [$];
     int           ref_frame_q [$];
     bit           ref_amb_q [$];
     longint       ref_cycle_q [$];
+    int           ref_clipped_a_q [$];
+    int           ref_clipped_b_q [$];
 
     task automatic reference_code(input logic [3:0] code, input real from, input real sure);
         if ($realtime >= code_sure) code_old = code_new;
@@ -516,6 +540,8 @@
         ref_frame_q.delete();
         ref_amb_q.delete();
         ref_cycle_q.delete();
+        ref_clipped_a_q.delete();
+        ref_clipped_b_q.delete();
         weight_plan.delete();
         weight_plan_alt.delete();
     endtask
@@ -526,18 +552,38 @@
         return 13'(value);
     endfunction
 
-    function automatic logic [11:0] sat12(input logic signed [13:0] value);
-        if (value > 14'sd2047) return 12'h7FF;
-        if (value < -14'sd2048) return 12'h800;
+    function automatic logic [11:0] sat12(input longint value);
+        if (value > 2047) return 12'h7FF;
+        if (value < -2048) return 12'h800;
         return value[11:0];
     endfunction
 
-    // Canceller output with both coefficients at weight 0, 1.0 or -1.0, where
-    // y0 = x0 - weight * x1 and y1 = x1 - weight * x0 exactly
-    function automatic logic [47:0] lane_word(input logic signed [12:0] sums [0:3], input int weight);
-        logic signed [13:0] y [0:3];
+    // Coefficient pair of a weight, Q2.14 with the real part in bits 15 to 0
+    function automatic logic [31:0] weight_coefficient(input int weight, input int polarization);
+        if (weight == WEIGHT_READ) return polarization == 0 ? read_w0 : read_w1;
+        return {16'h0, 16'(weight * 16384)};
+    endfunction
+
+    // Canceller output y0 = x0 - w0 x1 and y1 = x1 - w1 x0, rounded and
+    // saturated as the block specification gives. clipped is 1 when saturation
+    // replaces any of the four parts.
+    function automatic logic [47:0] lane_word(input logic signed [12:0] sums [0:3], input int weight,
+                                              output int clipped);
+        longint y [0:3];
+        clipped = 0;
+        for (int polarization = 0; polarization < 2; polarization++) begin
+            logic [31:0] w = weight_coefficient(weight, polarization);
+            longint w_re = longint'($signed(w[15:0]));
+            longint w_im = longint'($signed(w[31:16]));
+            longint x_re = longint'(sums[2 * polarization]);
+            longint x_im = longint'(sums[2 * polarization + 1]);
+            longint other_re = longint'(sums[2 - 2 * polarization]);
+            longint other_im = longint'(sums[3 - 2 * polarization]);
+            y[2 * polarization] = (x_re * 16384 - (w_re * other_re - w_im * other_im) + 8192) >>> 14;
+            y[2 * polarization + 1] = (x_im * 16384 - (w_re * other_im + w_im * other_re) + 8192) >>> 14;
+        end
         for (int p = 0; p < 4; p++)
-            y[p] = 14'(sums[p]) - 14'(weight) * 14'(sums[p ^ 2]);
+            if (y[p] > 2047 || y[p] < -2048) clipped = 1;
         return {sat12(y[3]), sat12(y[2]), sat12(y[1]), sat12(y[0])};
     endfunction
 
@@ -547,11 +593,16 @@
         ref_frame_q.push_back(ref_frame);
         ref_amb_q.push_back(ref_ambiguous);
         ref_cycle_q.push_back(cycle_now);
+        ref_clipped_a_q.push_back(ref_clipped_a);
+        ref_clipped_b_q.push_back(ref_clipped_b);
     endtask
 
     // Despread chip by chip, lane 0 first, and pack symbols into output beats:
     // L / S symbols a beat where S is below L, else one in lane 0
     task automatic reference_beat(input logic [40*L-1:0] data, input logic [4:0] user, input longint cycle_now);
+        int clipped_a;
+        int clipped_b;
+
         // Start a frame, dropping any unfinished symbol
         if (user[0]) begin
             ref_in_frame = 1'b1;
@@ -587,9 +638,13 @@
             if (ref_slot == 0) begin
                 ref_word_a = beat_word({ref_symbol < 1024 / ref_sf, ref_symbol == 0}, '0, '0);
                 ref_word_b = ref_word_a;
+                ref_clipped_a = 0;
+                ref_clipped_b = 0;
             end
-            ref_word_a[48 * ref_slot +: 48] = lane_word(ref_acc_a, ref_weight_a);
-            ref_word_b[48 * ref_slot +: 48] = lane_word(ref_acc_b, ref_weight_b);
+            ref_word_a[48 * ref_slot +: 48] = lane_word(ref_acc_a, ref_weight_a, clipped_a);
+            ref_word_b[48 * ref_slot +: 48] = lane_word(ref_acc_b, ref_weight_b, clipped_b);
+            ref_clipped_a += clipped_a;
+            ref_clipped_b += clipped_b;
             ref_word_a[96 + 6 * ref_slot +: 6] = 6'h3F;
             ref_word_b[96 + 6 * ref_slot +: 6] = 6'h3F;
             ref_symbol++;
@@ -760,6 +815,7 @@
                     m_axis_tready <= 1'b1;
                 end
             end
+            READY_LOW: m_axis_tready <= 1'b0;
             default: m_axis_tready <= 1'b1;
         endcase
     end
@@ -786,6 +842,8 @@
     int     droppable_frames;
     bit     drop_closed;
     int     frames_dropped;
+    int     clipped_out;
+    int     clipped_pairs;
 
     bit           previous_valid;
     bit           previous_ready;
@@ -815,6 +873,8 @@
         droppable_frames = 0;
         drop_closed   = 1'b0;
         frames_dropped = 0;
+        clipped_out   = 0;
+        clipped_pairs = 0;
         reference_restart();
     endtask
 
@@ -864,6 +924,13 @@
                 if (choice == 2) match_a = 1'b0;
                 if (match_a && !match_b) frame_choice[frame] = 1;
                 if (match_b && !match_a) frame_choice[frame] = 2;
+
+                // Count the clipped symbols that leave the port
+                if (match_a || match_b) begin
+                    int clipped = match_a ? ref_clipped_a_q[position] : ref_clipped_b_q[position];
+                    clipped_out += clipped;
+                    if (clipped == 2) clipped_pairs++;
+                end
                 if (!match_a && !match_b) begin
                     if (ref_amb_q[position])
                         fail_beat($sformatf("beat %0d of frame %0d: got %0s, expected with one code %0s, with the other %0s (choice %0d)",
@@ -983,12 +1050,12 @@
     endtask
 
     task automatic check_regs(input string what);
-        logic [11:0] address [0:5];
-        string       name [0:5];
+        logic [11:0] address [0:6];
+        string       name [0:6];
         logic [31:0] data;
-        address = '{ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK};
-        name = '{"W0", "W1", "SOLVES", "SKIPS", "ABANDONED", "SLOT_MASK"};
-        for (int i = 0; i < 6; i++) begin
+        address = '{ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK, ADDR_SATURATED};
+        name = '{"W0", "W1", "SOLVES", "SKIPS", "ABANDONED", "SLOT_MASK", "SATURATED"};
+        for (int i = 0; i < 7; i++) begin
             apb_read(address[i], data);
             if (data !== regs_mem[i])
                 fail($sformatf("%0s: %0s reads %08h, expected %08h", what, name[i], data, regs_mem[i]));
@@ -1014,17 +1081,11 @@
         case_done = 1'b1;
     endtask
 
-    // Own stimulus for frames with zero coefficients
+    // Own stimulus
 
     int own_beats;
     int own_pairs;
 
-    function automatic logic [40*L-1:0] random_chips();
-        logic [40*L-1:0] data;
-        for (int i = 0; i < 4 * L; i++) data[10 * i +: 10] = 10'($urandom);
-        return data;
-    endfunction
-
     // Chips of a frame whose polarizations match, or are opposite where sign is
     // -1: the header carries the sum of both pilots of variant 0 at amplitude
     // 150, the rest random chips
@@ -1048,19 +1109,98 @@
         return data;
     endfunction
 
-    // Queue a frame of random chips: sf_code 0 to 3, chips per polarization,
-    // at least one beat
+    // Chip patterns of frames without matched polarizations
+    localparam int CHIPS_RANDOM  = 0;
+    localparam int CHIPS_CLIPPED = 1;
+    localparam int CHIPS_STEERED = 2;
+    localparam int CHIPS_COUPLED = 3;
+    localparam int CHIPS_ZERO    = 4;
+
+    // Coupled header: polarization 0 carries (-100 - 100j) and polarization 1
+    // carries 60 times the sum of both pilots, so that a solve gives W0 near
+    // -1.67 - 1.67j and W1 near -0.3 + 0.3j
+    localparam int COUPLED_RE = -100;
+    localparam int COUPLED_IM = -100;
+    localparam int DIRECT     = 60;
+
+    int chip_pattern;
+    int steer_percent;
+    bit steer_edges;
+    int clip_choice [0:3];
+
+    // Chips of one symbol whose y0 real part lies between 2,047 and 2,047.5,
+    // which rounds to 2,047 and does not clip, and between -2,049 and
+    // -2,048.5, which rounds to -2,049 and clips. Both take the product's
+    // rounding bit after a subtraction that gives exactly 2,048 and -2,048.
+    logic [39:0] edge_chips [0:1];
+
+    // CHIPS_CLIPPED is for spreading factor 4 under CODE 1111 with zero
+    // coefficients. Each part of a symbol takes four chips of -512, which
+    // despread to 2,048 and clip, three of -512 and one of -511, which give
+    // 2,047 and do not, or random chips. CHIPS_STEERED is for spreading factor
+    // 1 with the coefficients of the coupled header. A share of steer_percent
+    // of the symbols drives one part of y0 past 2,047 or below -2,048, or
+    // with steer_edges takes one of the edge_chips.
+    function automatic logic [40*L-1:0] pattern_chips(input int first_chip);
+        logic [40*L-1:0] data;
+        for (int lane = 0; lane < L; lane++) begin
+            int n = first_chip + lane;
+            logic [9:0] part [0:3];
+            for (int p = 0; p < 4; p++) part[p] = 10'($urandom);
+            case (chip_pattern)
+                CHIPS_CLIPPED: begin
+                    if (n % 4 == 0)
+                        for (int p = 0; p < 4; p++) clip_choice[p] = $urandom_range(7);
+                    for (int p = 0; p < 4; p++) begin
+                        if (clip_choice[p] < 2) part[p] = 10'h200;
+                        if (clip_choice[p] == 2) part[p] = (n % 4 == 3) ? 10'h201 : 10'h200;
+                    end
+                end
+                CHIPS_STEERED: begin
+                    if ($urandom_range(99) < steer_percent) begin
+                        case ($urandom_range(steer_edges ? 5 : 3))
+                            0: {part[3], part[2], part[0]} = {10'h200, 10'h1FF, 10'h1FF};
+                            1: {part[3], part[2], part[0]} = {10'h1FF, 10'h200, 10'h200};
+                            2: {part[3], part[2], part[1]} = {10'h1FF, 10'h1FF, 10'h1FF};
+                            3: {part[3], part[2], part[1]} = {10'h200, 10'h200, 10'h200};
+                            4: {part[3], part[2], part[1], part[0]} = edge_chips[0];
+                            default: {part[3], part[2], part[1], part[0]} = edge_chips[1];
+                        endcase
+                    end
+                end
+                CHIPS_COUPLED: begin
+                    if (n < 1024) begin
+                        logic [31:0] word = pilot_mem[n / 8];
+                        int j = n % 8;
+                        int sum_re = (word[2 * j] ? -1 : 1) + (word[16 + 2 * j] ? -1 : 1);
+                        int sum_im = (word[2 * j + 1] ? -1 : 1) + (word[16 + 2 * j + 1] ? -1 : 1);
+                        part[0] = 10'(COUPLED_RE * sum_re - COUPLED_IM * sum_im);
+                        part[1] = 10'(COUPLED_RE * sum_im + COUPLED_IM * sum_re);
+                        part[2] = 10'(DIRECT * sum_re);
+                        part[3] = 10'(DIRECT * sum_im);
+                    end
+                end
+                CHIPS_ZERO: part = '{default: 10'h0};
+                default: ;
+            endcase
+            data[40 * lane +: 40] = {part[3], part[2], part[1], part[0]};
+        end
+        return data;
+    endfunction
+
+    // Queue a frame of chips in chip_pattern: sf_code 0 to 3, chips per
+    // polarization, at least one beat
     task automatic add_frame(input int sf_code, input int chips, input bit sof);
         add_frame_pair(sf_code, chips, sof, -1, 32'h0, 0);
     endtask
 
     // Same, with a carrier-recovery pair after the beat of chip pair_chip.
-    // Polarity 1 gives matched polarizations, -1 opposite ones, 0 random chips.
+    // Polarity 1 gives matched polarizations, -1 opposite ones, 0 chip_pattern.
     task automatic add_frame_pair(input int sf_code, input int chips, input bit sof, input int pair_chip,
                                   input logic [31:0] pair, input int polarity);
         int beats = (chips + L - 1) / L;
         for (int i = 0; i < beats; i++) begin
-            logic [40*L-1:0] data = (polarity != 0) ? matched_chips(i * L, polarity) : random_chips();
+            logic [40*L-1:0] data = (polarity != 0) ? matched_chips(i * L, polarity) : pattern_chips(i * L);
             stream_mem[own_beats] = {2'b00, (pair_chip >= 0 && i == pair_chip / L), 2'(sf_code), 2'b00, (sof && i == 0),
                                      80'(data)};
             own_beats++;
@@ -1096,6 +1236,157 @@
         $display("[%t] %0s: %0d output beats checked", $realtime, what, out_count);
     endtask
 
+    // Solve to the coefficients of the coupled header after a reset of both
+    // domains, with the case's pilots in the stores, and give them to the
+    // reference. A frame of zero chips carries them into use, since its output
+    // is 0 with any coefficients.
+    task automatic coupled_solve;
+        $display("[%t] one frame of coupled polarizations after a reset, MIN_SLOTS 1", $realtime);
+        reset_both();
+        config_write(ADDR_CODE, 32'h0);
+        config_write(ADDR_CTRL, 32'h1);
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        #1000.0;
+        ref_weight = 0;
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_COUPLED;
+        add_frame_pair(0, 1024 + 96, 1'b1, 128, 32'h0, 0);
+        send_own();
+        drain_own("frame of coupled polarizations");
+        repeat (3000) @(posedge clk);
+        apb_expect(ADDR_SOLVES, 32'd1, "SOLVES after the frame of coupled polarizations");
+        chip_pattern = CHIPS_ZERO;
+        add_frame(0, 40, 1'b1);
+        send_own();
+        drain_own("zero chips taking the new coefficients");
+        chip_pattern = CHIPS_RANDOM;
+        apb_read(ADDR_W0, read_w0);
+        apb_read(ADDR_W1, read_w1);
+        $display("[%t] coefficients in use: W0 %08h, W1 %08h", $realtime, read_w0, read_w1);
+        apb_expect(ADDR_SATURATED, clipped_out, "SATURATED after the coupled solve");
+        ref_weight = WEIGHT_READ;
+        find_edges();
+    endtask
+
+    // Search polarization 1 at either end of its Q range for a product whose
+    // fraction is above one half, and take x0 I so that x0 less the product's
+    // whole part is 2,048 or -2,048. x0 Q stays 0, so that y0 Q keeps inside
+    // the range.
+    task automatic find_edges;
+        longint w_re = longint'($signed(read_w0[15:0]));
+        longint w_im = longint'($signed(read_w0[31:16]));
+        bit found [0:1] = '{1'b0, 1'b0};
+        for (int other_im = -512; other_im <= 511; other_im += 1023) begin
+            for (int other_re = -512; other_re <= 511; other_re++) begin
+                longint product = w_re * other_re - w_im * other_im;
+                longint whole = product >>> 14;
+                for (int side = 0; side < 2; side++) begin
+                    longint x = (side == 0 ? 2048 : -2048) + whole;
+                    if (found[side] || product - (whole <<< 14) <= 8192 || x < -512 || x > 511) continue;
+                    edge_chips[side] = {10'(other_im), 10'(other_re), 10'h0, 10'(x)};
+                    found[side] = 1'b1;
+                end
+            end
+        end
+        if (!found[0] || !found[1])
+            fail($sformatf("no chips put y0 at the edges of the range with W0 %08h", read_w0));
+        $display("[%t] edge chips: %010h rounds to 2047, %010h to -2049", $realtime, edge_chips[0], edge_chips[1]);
+    endtask
+
+    // Clipped symbols held by m_axis_tready low, then random ready. The count
+    // leads the port, so with the buffers full it holds the four beats of the
+    // output register and the skid buffer, and a CLEAR in the stall loses them.
+    // The stall falls in a short frame in which every symbol clips.
+    localparam int HELD_BEATS = 4;
+
+    task automatic stall_count;
+        int held;
+        int passed;
+        int stalled_out;
+        logic [31:0] count;
+
+        coupled_solve();
+        $display("[%t] clipped symbols with ready low, a read and a CLEAR in the stall, then random ready", $realtime);
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_STEERED;
+        steer_percent = 60;
+        steer_edges = 1'b1;
+        add_frame(0, 1024, 1'b1);
+        steer_percent = 100;
+        steer_edges = 1'b0;
+        add_frame(0, 256, 1'b1);
+        steer_percent = 60;
+        steer_edges = 1'b1;
+        add_frame(0, 1024, 1'b1);
+        steer_edges = 1'b0;
+        chip_pattern = CHIPS_RANDOM;
+        fork
+            begin
+                send_own();
+                drain_own("clipped symbols around a stall");
+            end
+            begin
+                wait (out_count >= (1024 + 64) / L);
+                ready_mode = READY_LOW;
+                repeat (60) @(posedge clk);
+                stalled_out = out_count;
+                held = 0;
+                for (int i = 0; i < HELD_BEATS; i++) held += ref_clipped_a_q[out_count + ref_skip + i];
+                apb_read(ADDR_SATURATED, count);
+                $display("[%t] stall after %0d beats: SATURATED %0d, %0d clipped symbols passed and %0d held",
+                         $realtime, out_count, count, clipped_out, held);
+                if (count !== clipped_out + held)
+                    fail($sformatf("SATURATED reads %0d in a stall, expected %0d passed and %0d in the held beats",
+                                   count, clipped_out, held));
+                if (held == 0) fail("no clipped symbol is held in the stall, the check proves nothing");
+                apb_write(ADDR_CLEAR, 32'h1);
+                apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after CLEAR in a stall");
+                if (out_count != stalled_out) fail("output beats passed while m_axis_tready was low");
+                passed = clipped_out;
+                ready_mode = READY_RANDOM;
+            end
+        join
+        $display("[%t] %0d clipped symbols passed, %0d beats with two", $realtime, clipped_out, clipped_pairs);
+        apb_expect(ADDR_SATURATED, clipped_out - passed - held, "SATURATED after the stall has drained");
+        if (L == 2 && clipped_pairs == 0) fail("no beat carried two clipped symbols");
+        ready_mode = READY_HIGH;
+        ref_weight = 0;
+    endtask
+
+    // Count up to its ceiling with every symbol clipped: 65,534, then one more
+    // beat (two symbols at two lanes) gives 65,535, which holds
+    task automatic saturation_count;
+        int symbols = SATURATED_MAX - 1;
+        coupled_solve();
+        $display("[%t] %0d clipped symbols at spreading factor 1", $realtime, symbols);
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_STEERED;
+        steer_percent = 100;
+        for (int first = 0; first < symbols; first += 4096)
+            add_frame(0, (symbols - first < 4096) ? symbols - first : 4096, 1'b1);
+        send_own();
+        drain_own("symbols up to a count of 65,534");
+        if (clipped_out != symbols)
+            fail($sformatf("%0d of %0d steered symbols clipped with W0 %08h and W1 %08h", clipped_out, symbols,
+                           read_w0, read_w1));
+        apb_expect(ADDR_SATURATED, 32'(symbols), "SATURATED at 65,534");
+
+        // Step from 65,534 by one beat, then hold
+        add_frame(0, L, 1'b1);
+        send_own();
+        drain_own($sformatf("one beat of %0d clipped symbols", L));
+        apb_expect(ADDR_SATURATED, 32'(SATURATED_MAX), $sformatf("SATURATED after %0d more from 65,534", L));
+        add_frame(0, 64, 1'b1);
+        send_own();
+        drain_own("clipped symbols at the ceiling");
+        apb_expect(ADDR_SATURATED, 32'(SATURATED_MAX), "SATURATED held at 65,535");
+        $display("[%t] %0d clipped symbols passed, %0d beats with two", $realtime, clipped_out, clipped_pairs);
+        apb_write(ADDR_CLEAR, 32'h1);
+        apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after CLEAR at 65,535");
+        chip_pattern = CHIPS_RANDOM;
+        ref_weight = 0;
+    endtask
+
     // Runs
 
     task automatic test_workload;
@@ -1144,6 +1435,17 @@
         join
         if (!sweep_done) fail("the ready sweep did not finish within the case");
         $display("[%t] %0d sweep windows done", $realtime, sweep_windows);
+
+        // Clipped symbols of case fullscale under random ready and valid gaps
+        start_case("fullscale");
+        if (!case_flags[0]) abort("case fullscale does not allow stalls");
+        $display("[%t] case fullscale with random ready and valid gaps", $realtime);
+        ready_mode = READY_RANDOM;
+        source_options(15, 5, 30);
+        run_case(1'b0);
+        source_options(0, 0, 1);
+
+        stall_count();
     endtask
 
     task automatic test_plain(input string name, input bit latency);
@@ -1160,6 +1462,12 @@
         end
     endtask
 
+    // Case fullscale, then the count of saturated symbols up to its ceiling
+    task automatic test_fullscale;
+        test_plain("fullscale", 1'b0);
+        saturation_count();
+    endtask
+
     // Case carrier, then case pass_pair, whose ignored pairs come early in a
     // pass while valid slots are still to be read
     task automatic test_carrier;
@@ -1643,6 +1951,74 @@
         drain_own("frames after a core reset");
         $display("[%t] %0d leading frames dropped after the core reset", $realtime, frames_dropped);
         apb_expect(ADDR_W0, 32'h0, "W0 after frames without carrier pairs");
+
+        core_reset_saturated();
+    endtask
+
+    // Core reset in a stream of clipped symbols at zero coefficients. While it
+    // is held, a SATURATED read and a CLEAR must end with pslverr. SATURATED
+    // reads 0 from the first access after the release, and then counts the
+    // frames sent after it.
+    task automatic core_reset_saturated;
+        logic [31:0] data;
+        logic [31:0] count_before;
+        bit error;
+        bit done;
+
+        $display("[%t] core reset in a stream of clipped symbols, CODE 1111", $realtime);
+        config_write(ADDR_CODE, 32'hF);
+        #1000.0;
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_CLIPPED;
+        for (int frame = 0; frame < 4; frame++)
+            add_frame(2, 800, 1'b1);
+        fork
+            send_own();
+            begin
+                wait (drive_index >= 1000 / L);
+                apb_read(ADDR_SATURATED, count_before);
+                @(posedge clk);
+                #(3.0);
+                rst_n = 1'b0;
+                stream_abort = 1'b1;
+            end
+        join
+        checking = 1'b0;
+        @(negedge clk);
+        s_axis_tvalid = 1'b0;
+        if (count_before == 32'h0) fail("SATURATED is 0 before the core reset, the check proves nothing");
+
+        // Read and clear while the APB side sees the core in reset
+        repeat (4) @(posedge apb_pclk);
+        apb_access(1'b0, ADDR_SATURATED, 32'h0, data, error, done);
+        $display("[%t] SATURATED read during the core reset: done %0d, pslverr %0d", $realtime, done, error);
+        if (!done || !error) fail("SATURATED read during a core reset did not end with pslverr");
+        apb_access(1'b1, ADDR_CLEAR, 32'h1, data, error, done);
+        $display("[%t] CLEAR during the core reset: done %0d, pslverr %0d", $realtime, done, error);
+        if (!done || !error) fail("CLEAR during a core reset did not end with pslverr");
+
+        // Release, then read SATURATED in the first APB cycle
+        @(posedge apb_pclk);
+        #1.0;
+        rst_n = 1'b1;
+        apb_access(1'b0, ADDR_SATURATED, 32'h0, data, error, done);
+        $display("[%t] SATURATED read in the first cycle after the core reset: pslverr %0d, data %08h", $realtime,
+                 error, data);
+        if (!done) fail("SATURATED read in the first cycle after the core reset did not complete");
+        if (done && !error && data !== 32'h0)
+            fail($sformatf("SATURATED reads %0d in the first cycle after the core reset, expected 0", data));
+        #1500.0;
+        apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after a core reset in traffic");
+
+        // Count again from 0
+        stream_restart(0, 0, 1'b1);
+        for (int frame = 0; frame < 4; frame++)
+            add_frame(2, 800, 1'b1);
+        send_own();
+        drain_own("clipped symbols after the core reset");
+        chip_pattern = CHIPS_RANDOM;
+        $display("[%t] %0d clipped symbols before the reset, %0d after it", $realtime, count_before, clipped_out);
+        apb_expect(ADDR_SATURATED, clipped_out, "SATURATED over the frames after a core reset");
     endtask
 
     // APB reset alone, released just after a rising edge of apb_pclk
@@ -1849,6 +2225,43 @@
         reference_code(4'h0, $realtime - 700.0, $realtime + 1000.0);
         #1000.0;
         short_frames("defaults after resets in scan mode");
+
+        apb_reset_saturated();
+    endtask
+
+    // APB reset in a stream of clipped symbols at zero coefficients. The core
+    // keeps its count, and a SATURATED read in the first cycle after the
+    // release completes normally. The default CODE that follows turns the
+    // four-chip sums of -512 into -2,048, which does not clip.
+    task automatic apb_reset_saturated;
+        logic [31:0] count_before;
+        logic [31:0] count_after;
+
+        $display("[%t] APB reset in a stream of clipped symbols, CODE 1111", $realtime);
+        config_write(ADDR_CODE, 32'hF);
+        #1000.0;
+        apb_write(ADDR_CLEAR, 32'h1);
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_CLIPPED;
+        for (int frame = 0; frame < 6; frame++)
+            add_frame(2, 400, 1'b1);
+        fork
+            send_own();
+            begin
+                wait (drive_index >= 600 / L);
+                apb_read(ADDR_SATURATED, count_before);
+                apb_reset_pulse(2);
+                apb_read(ADDR_SATURATED, count_after);
+                $display("[%t] SATURATED %0d before the APB reset, %0d in the first cycle after it", $realtime,
+                         count_before, count_after);
+            end
+        join
+        drain_own("clipped symbols across an APB reset");
+        chip_pattern = CHIPS_RANDOM;
+        if (count_before == 32'h0) fail("SATURATED is 0 before the APB reset, the check proves nothing");
+        if (count_after < count_before)
+            fail($sformatf("SATURATED fell from %0d to %0d across an APB reset", count_before, count_after));
+        apb_expect(ADDR_SATURATED, clipped_out, "SATURATED after an APB reset in traffic");
     endtask
 
     task automatic test_apb_map;
@@ -1883,6 +2296,7 @@
         apb_expect(ADDR_ABANDONED, 32'h0, "ABANDONED reset value");
         apb_expect(ADDR_W0, 32'h0, "W0 reset value");
         apb_expect(ADDR_W1, 32'h0, "W1 reset value");
+        apb_expect(ADDR_SATURATED, 32'h0, "SATURATED reset value");
 
         // Read and write fields
         $display("[%t] register fields", $realtime);
@@ -1912,6 +2326,7 @@
         apb_access(1'b1, ADDR_ABANDONED, 32'hFFFF_FFFF, data, error, done);
         apb_access(1'b1, ADDR_W0, 32'hFFFF_FFFF, data, error, done);
         apb_access(1'b1, ADDR_W1, 32'hFFFF_FFFF, data, error, done);
+        apb_access(1'b1, ADDR_SATURATED, 32'hFFFF_FFFF, data, error, done);
         if (!done) fail("write to a read-only register did not complete");
         apb_expect(ADDR_SLOT_MASK, 32'h0, "SLOT_MASK after a write");
         apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after a write");
@@ -1919,9 +2334,10 @@
         apb_expect(ADDR_ABANDONED, 32'h0, "ABANDONED after a write");
         apb_expect(ADDR_W0, 32'h0, "W0 after a write");
         apb_expect(ADDR_W1, 32'h0, "W1 after a write");
+        apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after a write");
 
         // Unmapped addresses read 0, ignore writes and give no error
-        unmapped = '{12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC};
+        unmapped = '{12'h030, 12'h034, 12'h100, 12'h400, 12'h7FC};
         for (int i = 0; i < 5; i++) begin
             apb_write(unmapped[i], 32'hFFFF_FFFF);
             apb_expect(unmapped[i], 32'h0, "unmapped address");
@@ -2032,6 +2448,7 @@
         if (prior[2] == 32'h0 && prior[3] == 32'h0) fail("counters were 0 before CLEAR, the check proves nothing");
 
         clear_race();
+        saturated_clear_race();
 
         // Scan shift with a pilot write on the bus must leave the pilot stores
         // alone. The bus is driven blind because the logic shifts, and the
@@ -2135,6 +2552,70 @@
         apb_expect(ADDR_SOLVES, 32'h0, "SOLVES after the CLEAR trials");
     endtask
 
+    // CLEAR swept across SATURATED increments. Each trial sends one clipped
+    // beat, so that the count is at least 1, then a burst of clipped symbols,
+    // one beat a cycle, and writes CLEAR two beats later than in the trial
+    // before. A clear lost to an increment in its own cycle leaves more than
+    // the burst's symbols.
+    localparam int BURST_BEATS = 48;
+
+    task automatic saturated_clear_race;
+        int early = 0;
+        int landed = 0;
+        int late = 0;
+        int burst = BURST_BEATS * L;
+        logic [31:0] count_before;
+        logic [31:0] count_after;
+
+        coupled_solve();
+        stream_restart(0, 0, 1'b1);
+        chip_pattern = CHIPS_STEERED;
+        steer_percent = 100;
+
+        // Clear only with bit 0
+        add_frame(0, 64, 1'b1);
+        send_own();
+        drain_own("clipped symbols before CLEAR");
+        apb_expect(ADDR_SATURATED, clipped_out, "SATURATED before CLEAR");
+        apb_write(ADDR_CLEAR, 32'hFFFF_FFFE);
+        apb_expect(ADDR_SATURATED, clipped_out, "SATURATED after CLEAR without bit 0");
+        apb_write(ADDR_CLEAR, 32'h1);
+        apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after CLEAR");
+        if (clipped_out == 0) fail("no clipped symbol before CLEAR, the check proves nothing");
+
+        $display("[%t] CLEAR against bursts of %0d clipped symbols, %0d trials", $realtime, burst, CLEAR_TRIALS);
+        for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+            add_frame(0, L, 1'b1);
+            send_own();
+            repeat (40) @(posedge clk);
+            apb_read(ADDR_SATURATED, count_before);
+            add_frame(0, burst, 1'b1);
+            fork
+                send_own();
+                begin
+                    wait (drive_index >= 2 * trial - 8);
+                    apb_write(ADDR_CLEAR, 32'h1);
+                end
+            join
+            repeat (40) @(posedge clk);
+            apb_read(ADDR_SATURATED, count_after);
+            if (count_before == 32'h0)
+                fail($sformatf("CLEAR trial %0d: SATURATED is 0 before the CLEAR, the check proves nothing", trial));
+            if (count_after > 32'(burst))
+                fail($sformatf("CLEAR trial %0d: SATURATED went from %0d to %0d over a burst of %0d", trial,
+                               count_before, count_after, burst));
+            if (count_after == 32'(burst)) early++;
+            else if (count_after == 32'h0) late++;
+            else landed++;
+        end
+        drain_own("bursts of clipped symbols");
+        $display("[%t] CLEAR trials: %0d cleared before a burst, %0d inside it, %0d after it", $realtime, early,
+                 landed, late);
+        if (landed == 0) fail("CLEAR trials did not land inside a burst");
+        chip_pattern = CHIPS_RANDOM;
+        ref_weight = 0;
+    endtask
+
     // Configuration racing a start of frame, and frames the interface treats specially
     task automatic test_edges;
         logic [3:0] codes [0:3];
@@ -2291,6 +2772,11 @@
         core_quiet = 0;
         reference_notes = 0;
         ref_weight = 0;
+        read_w0 = 32'h0;
+        read_w1 = 32'h0;
+        chip_pattern = CHIPS_RANDOM;
+        steer_percent = 0;
+        steer_edges = 1'b0;
         code_old = 4'h0;
         code_new = 4'h0;
         code_from = 0.0;
@@ -2309,7 +2795,7 @@
             "spreading":    test_plain("spreading", 1'b1);
             "carrier":      test_carrier();
             "guards":       test_guards();
-            "fullscale":    test_plain("fullscale", 1'b0);
+            "fullscale":    test_fullscale();
             "cut":          test_plain("cut", 1'b0);
             "core_reset":   test_core_reset();
             "apb_reset":    test_apb_reset();
