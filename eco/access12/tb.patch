--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,8 +79,9 @@
 ``m_axis`` holds while ``m_axis_tvalid`` is low and while a beat waits for
 ready, that the control outputs carry no unknown bits after reset, and that
 the handshake outputs of a domain are 0 from the fourth edge of its clock
-after its reset pin falls. Reads of the configuration registers must take no
-wait state, and writes to them at most 16.
+after its reset pin falls. A read or write of a configuration register must
+take no wait state, except while the APB logic is held by its own reset, and
+then no more than section Core access after a core reset (release 1.2) gives.
 
 Runs and steps that use no case file (``edges``, and parts of ``guards``,
 ``core_reset`` and ``apb_reset``) send random chips and predict the output
@@ -202,10 +203,13 @@
      - R13
    * - ``core_reset``
      - workload
-     - Core reset in mid-traffic at four clock phases, each followed by an
-       access to a core register in the first APB cycle after release. A
-       whole stream, a 17.4 ns pulse between two APB edges with a core read
-       pending, and a whole stream again. Core resets before, at and after
+     - A pilot write as soon as the core leaves reset after power-up. Core
+       reset in mid-traffic at four clock phases, each followed by an access
+       to a core register in the first APB cycle after release, which must
+       end with ``apb_pslverr``. A whole stream, then core accesses as the
+       core leaves 80 resets. A 17.4 ns pulse between two APB edges with a
+       core read pending, after which a ``SOLVES`` read must complete
+       normally, and a whole stream again. Core resets before, at and after
        the setup of pilot writes and reads: an access must end with
        ``apb_pslverr`` when the reset fell 58 ns before its setup, and is
        then not carried out. A write that ends without it must be carried
@@ -222,9 +226,10 @@
        coefficients. APB resets after one and after two configuration writes,
        with a pilot write pending, with an access issued as it falls, with an
        access in the first cycle after it, and with an access straddling its
-       release. Reads back to back as an APB reset falls, at each phase of
-       a transfer. In scan mode a 30 ns pulse on each reset pin must clear the
-       registers of its domain.
+       release. A configuration read and write at each of the first eight
+       edges after APB resets of two and three cycles. Reads back to back as
+       an APB reset falls, at each phase of a transfer. In scan mode a 30 ns
+       pulse on each reset pin must clear the registers of its domain.
      - R2, R3, R9
    * - ``apb_map``
      - workload
@@ -304,7 +309,7 @@
    * - ``core_reset``
      - A core reset in frames of clipped symbols. While it is held, a read of
        0x02C and a ``CLEAR`` must end with ``apb_pslverr``. A read in the
-       first APB cycle after the release must end with ``apb_pslverr`` or
+       first APB cycle after the release must end with ``apb_pslverr`` and
        read 0, the count must read 0 1.5 us later, and it must then count the
        frames sent after the reset.
    * - ``apb_reset``
@@ -464,3 +469,187 @@
 remainder of 0, which the stuck ``step == 5'd6`` of ``divide_first`` turns
 into W = +1.0. The pairs 60 beats past the header in case ``pass_pair``
 change Δ for slots still to be read if a pair is taken during a pass.
+
+Core access after a core reset (release 1.2)
+--------------------------------------------
+
+The bench of release 1.2 is the bench of release 1.1 with one more patch,
+applied after the released ones. It adds no run and reads no new case. It
+extends ``core_reset`` and ``apb_reset``, and every run now checks the wait
+states of each configuration access. The additions take ``core_reset`` from
+867 us to 919 us of simulated time and ``apb_reset`` from 417 us to 432 us.
+
+In release 1.2 the APB side samples the ``rst_n`` pin through a two-flop
+synchronizer of its own, next to the one for the core's held reset. The bench
+judges a core access by the rising edge of ``apb_pclk`` that samples its setup
+phase, counted from the first edge after ``rst_n`` rises.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - setup edge
+     - outcome
+   * - first or second edge after the rise, with the core's held reset
+       seen low
+     - refused. The access completes at once with ``apb_pslverr`` and read
+       data 0, and a write is not carried out
+   * - any later edge while the core leaves reset
+     - waits with ``apb_pready`` low, then completes normally
+   * - any edge with the held reset seen high
+     - runs as usual, and ends with ``apb_pslverr`` if the held reset falls
+       before it completes
+
+A core access completes within 40 ``apb_pclk`` cycles counted from the start
+of its setup phase, or, for one that waits for a core reset to end, from the
+last rise of ``rst_n``. The accesses set up as the core leaves reset are held
+to both counts.
+
+A configuration register (``CTRL``, ``CODE``, ``MIN_SLOTS`` or ``FLOOR``)
+completes with no wait state unless the APB logic is held by its own reset.
+The hold starts at the fourth rising edge of ``apb_pclk`` after
+``apb_presetn`` falls, where ``apb_pready`` is forced low, and lasts to the
+sixth edge after the pin rises (two synchronizer stages, two cycles of hold,
+then the port and logic flip-flops). An access set up in the hold completes at
+the seventh edge after the rise. Counting the first edge after the rise as 1,
+an access set up in the hold at edge k therefore takes 7 - k wait states,
+where k is 0 or less for a setup edge that still samples the pin low. After a
+reset that the pin holds for only one or two edges the hold starts at the
+third or second edge after the rise, and an access set up before then
+completes at once. The APB monitor follows the hold from the pin as each edge
+samples it, and fails every configuration access that takes more wait states
+than the hold gives. The RTL of release 1.1 has the same hold and passes these
+checks.
+
+.. list-table:: Additions of release 1.2
+   :header-rows: 1
+   :widths: 12 44 44
+
+   * - run
+     - drives
+     - checks
+   * - ``core_reset``
+     - a pilot write as soon as ``s_axis_tready`` is sampled high after
+       power-up
+     - normal completion within 40 APB cycles, and the word read back
+   * - ``core_reset``
+     - 80 core resets with ``rst_n`` low for 2 and for 12 ``clk`` periods,
+       released in each eighth of the ``apb_pclk`` period. Each is followed
+       by a read of ``SOLVES``, ``SATURATED``, ``W0`` or a pilot word, or by
+       a pilot write, set up in the first APB cycle after ``s_axis_tready``
+       is sampled high again
+     - normal completion within 40 APB cycles of the setup phase and of the
+       release, 0 from the counters and ``W0``, the stored pilot word, and
+       the written word read back 200 ns later. ``SOLVES`` and ``W0`` must
+       not be 0 before the first of these resets
+   * - ``core_reset``
+     - the four accesses in the first APB cycle after a core reset in
+       traffic, and the ``SATURATED`` read after the reset in clipped symbols
+     - setup at the first edge after the release, ``apb_pslverr``, read data
+       0, and the pilot word unchanged
+   * - ``core_reset``
+     - the reads of a pilot word until the core answers, after the resets
+       against pilot accesses
+     - ``apb_pslverr`` at the first and second edge after the release, and a
+       normal completion at any later edge
+   * - ``core_reset``
+     - a ``SOLVES`` read after the 17.4 ns pulse, which no APB edge samples
+     - normal completion, and 0
+   * - ``apb_reset``
+     - a ``MIN_SLOTS`` read and write set up at each of edges 1 to 8 after
+       APB resets of two and three cycles, 200 ns apart
+     - exactly the wait states that the hold gives
+
+These results come from the runs of ``make access12-bench``:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - access
+     - result
+   * - core accesses as the core leaves reset, setup edge 10.5 to 29.6 ns
+       after the ``s_axis_tready`` edge
+     - 8 to 11 APB cycles from the setup phase and 15 to 18 from the
+       release, no ``apb_pslverr``
+   * - pilot write after power-up, setup edge 13.3 ns after the
+       ``s_axis_tready`` edge
+     - 11 APB cycles from the setup phase and 17 from the release
+   * - reads of a pilot word after the resets against pilot accesses
+     - ``apb_pslverr`` at edges 1 and 2, normal completion at edges 3 to 5
+   * - ``SOLVES`` read after the 17.4 ns pulse
+     - 7 wait states, reads 0
+   * - ``MIN_SLOTS`` after an APB reset of three cycles, edges 1 to 8
+     - 6, 5, 4, 3, 2, 1, 0 and 0 wait states, reads and writes alike
+   * - ``MIN_SLOTS`` after an APB reset of two cycles, edges 1 to 8
+     - 0, 5, 4, 3, 2, 1, 0 and 0 wait states
+   * - ``CODE`` write at the first edge after an APB reset
+     - 6 wait states
+   * - ``MIN_SLOTS`` read straddling the release, set up at k = -2
+     - 9 wait states
+
+The twelve runs take about 10 s together in the simulator. Built as under
+Running, with four jobs in about 8 minutes, Verilator 5.046 passes them as
+well, in 4.1 s together.
+
+Bad inputs
+~~~~~~~~~~
+
+Each change was written by hand into a copy of the patched RTL, or is the RTL
+of release 1.1, and none of these copies is kept. The unchanged copy passes
+all twelve runs.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 38 14 48
+
+   * - change
+     - run
+     - failures
+   * - the RTL of release 1.1, which refuses every core access until it sees
+       the core's held reset rise
+     - ``core_reset``
+     - 73. The first is the pilot write after power-up, which is refused and
+       not carried out. 50 of the 80 accesses end with ``apb_pslverr``, all
+       those set up 10.8 to 22.6 ns after the ``s_axis_tready`` edge, and
+       none of the 10 pilot writes among them is carried out. The 30 set up
+       23.4 ns or more after it pass. The reads of a pilot word set up at the
+       fourth to seventh edge after a release and the ``SOLVES`` read after
+       the pulse end with ``apb_pslverr`` as well. The other eleven runs pass
+   * - a core access never refused, but held until the core is out of reset
+     - ``core_reset``
+     - 15. The four accesses in the first APB cycle after a core reset in
+       traffic complete without ``apb_pslverr``, and the pilot write among
+       them is carried out. The reads of a pilot word at the first and
+       second edge complete, and the ``SATURATED`` read during the reset in
+       clipped symbols hangs
+   * - one wait state on every write to a register of the APB domain
+     - every run
+     - 43 in ``apb_reset``. The first in each run is a configuration write
+       with 1 wait state where none is allowed, in ``apb_reset`` the
+       ``CODE`` write of the case setup. The bench of release 1.1 passes
+       this copy in all twelve runs
+
+You should also know these limits of the additions:
+
+* The refusal at the first two edges holds only when the APB side sees both
+  the pin and the held reset low at the setup edge. In simulation at 8.695 ns
+  the held reset falls up to 35 ns after the pin, and the APB side sees it
+  from the third ``apb_pclk`` edge after that, so the setup edge must come at
+  least 95 ns after the fall. The resets of these steps ensure it. A core
+  reset of 2 periods may pass between two APB edges, and its accesses are set
+  up far later, where only a normal completion passes.
+* A release of ``rst_n`` in the same instant as an APB edge could be taken at
+  that edge or the next, and the reads of a pilot word then accept either
+  outcome. At 8.695 ns no release of the bench falls on an APB edge. The
+  closest comes 0.2 ns from one.
+* The read data of a write are not checked, because the APB protocol leaves
+  them free. After power-up the write returns unknown read data.
+* An access that completes before the hold starts, such as one set up at the
+  first edge after an APB reset of two cycles, is followed by the hold, which
+  returns the configuration registers to their defaults. The sweep writes
+  ``MIN_SLOTS`` with its reset value, so it does not show this.
+* The bench moves ``apb_presetn`` at least 1 ns away from a rising edge of
+  ``apb_pclk``. In silicon a rise inside the synchronizer's setup and hold
+  window can move the end of the hold by one edge, which simulation does not
+  show.
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -47,8 +47,22 @@
     // falls, so the monitor sees 0 from the fifth on.
     localparam int PORT_RESET_EDGES = 4;
 
-    // Longest wait of a configuration write behind a transfer in flight
-    localparam int CONFIG_WAITS = 16;
+    // Hold of the APB logic by its own reset. apb_pready is forced low from the
+    // fourth apb_pclk edge after apb_presetn falls, and the logic decodes
+    // again at the seventh edge after the pin rises (two synchronizer stages,
+    // two cycles of hold, then the port and logic flip-flops). A configuration
+    // access set up inside the hold completes at that edge, any other at once.
+    localparam int APB_HOLD_EDGE   = 4;
+    localparam int APB_DECODE_EDGE = 7;
+
+    // Core accesses set up at the first two apb_pclk edges after rst_n rises
+    // are refused, because the APB side sees the pin through two flip-flops.
+    // A later one waits for the core to leave reset.
+    localparam int CORE_REFUSE_EDGES = 2;
+
+    // Longest core access in apb_pclk cycles, counted from its setup phase or,
+    // while it waits for a core reset to end, from the release of rst_n
+    localparam int CORE_ACCESS_CYCLES = 40;
 
     // Sink ready patterns
     localparam int READY_HIGH   = 0;
@@ -315,6 +329,38 @@
     bit apb_drop_on_reset;
     int apb_last_waits;
 
+    // APB edge count, kept by the APB monitor: the last setup edge, the first
+    // edge that sampled apb_presetn high again, and the edges of the hold
+    int  apb_edge;
+    int  apb_setup_edge;
+    int  apb_release_edge;
+    int  apb_hold_first;
+    int  apb_hold_last;
+    real apb_setup_time;
+
+    // Time of the last release of rst_n
+    real core_release_time;
+
+    always @(posedge rst_n) core_release_time = $realtime;
+
+    // Count the apb_pclk edges from a time to the last setup edge, the first being 1
+    function automatic int apb_edge_after(input real from);
+        return int'($ceil((apb_setup_time - from) / 20.0));
+    endfunction
+
+    // Flag a release of rst_n on an APB edge, which that edge or the next can take
+    function automatic bit core_release_on_edge;
+        real after = apb_setup_time - core_release_time;
+        after -= 20.0 * $floor(after / 20.0);
+        return after < 0.001 || after > 19.999;
+    endfunction
+
+    // Give the wait states allowed to the last configuration access
+    function automatic int config_wait_bound;
+        if (apb_setup_edge < apb_hold_first || apb_setup_edge > apb_hold_last) return 0;
+        return apb_hold_last + 1 - apb_setup_edge;
+    endfunction
+
     // The flip-flop outputs seen at a falling edge are those the next rising edge samples.
     task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit error, output bit done);
@@ -354,6 +400,11 @@
         end
         apb_last_waits = waits;
 
+        // Check configuration wait states against the hold
+        if (done && config_register(address) && waits > config_wait_bound())
+            fail($sformatf("APB %0s %03h: %0d wait states, %0d allowed", write ? "write to" : "read of", address, waits,
+                           config_wait_bound()));
+
         // Return to idle
         apb_psel    = 1'b0;
         apb_penable = 1'b0;
@@ -365,7 +416,6 @@
         return address[11:4] == 8'h00;
     endfunction
 
-    // Configuration reads take no wait state, and writes wait only behind a transfer
     task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
         logic [31:0] unused;
         bit error;
@@ -373,9 +423,6 @@
         apb_access(1'b1, address, data, unused, error, done);
         if (!done || error)
             fail($sformatf("APB write %08h to %03h: done %0d, pslverr %0d", data, address, done, error));
-        if (config_register(address) && apb_last_waits > CONFIG_WAITS)
-            fail($sformatf("APB write %08h to %03h had %0d wait states, at most %0d allowed", data, address,
-                           apb_last_waits, CONFIG_WAITS));
     endtask
 
     task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
@@ -384,8 +431,6 @@
         apb_access(1'b0, address, 32'h0, data, error, done);
         if (!done || error)
             fail($sformatf("APB read of %03h: done %0d, pslverr %0d", address, done, error));
-        if (config_register(address) && apb_last_waits != 0)
-            fail($sformatf("APB read of %03h had %0d wait states", address, apb_last_waits));
     endtask
 
     task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
@@ -1023,6 +1068,20 @@
                            apb_pready, apb_reset_edges, PORT_RESET_EDGES));
         if (initial_reset_done && $isunknown({apb_pready, apb_pslverr}))
             fail($sformatf("unknown APB output: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
+
+        // Track the hold of the APB logic, which a fall inside it extends
+        apb_edge++;
+        if (!apb_presetn) begin
+            if (apb_reset_edges == 0 && apb_edge > apb_hold_last) apb_hold_first = apb_edge + APB_HOLD_EDGE - 1;
+            apb_hold_last = 32'h7FFF_FFFF;
+        end else if (apb_reset_edges > 0) begin
+            apb_release_edge = apb_edge;
+            apb_hold_last = apb_edge + APB_DECODE_EDGE - 2;
+        end
+        if (apb_psel && !apb_penable) begin
+            apb_setup_edge = apb_edge;
+            apb_setup_time = $realtime;
+        end
         apb_reset_edges = apb_presetn ? 0 : apb_reset_edges + 1;
     end
 
@@ -1733,6 +1792,7 @@
         bit error;
         bit done;
         int word = 40 + access;
+        int setup_edge;
 
         $display("[%t] stream %0s until beat %0d, then core reset %0.1f ns after a clock edge", $realtime,
                  case_name, beat, phase);
@@ -1756,7 +1816,9 @@
         repeat (hold) @(posedge clk);
         if (out_count > case_expected) fail("more output beats than expected before the reset");
 
-        // Release, then access a core register in the first APB cycle
+        // Release, then access a core register in the first APB cycle. The
+        // APB side still sees the pin and the held reset low at its setup
+        // edge, so the access must be refused.
         @(posedge apb_pclk);
         #1.0;
         rst_n = 1'b1;
@@ -1767,32 +1829,44 @@
             2: apb_access(1'b0, ADDR_W0, 32'h0, data, error, done);
             default: apb_access(1'b0, ADDR_SLOT_MASK, 32'h0, data, error, done);
         endcase
-        $display("[%t] access %0d in the first cycle after the core reset: pslverr %0d, data %08h", $realtime,
-                 access, error, data);
-        if (!done) fail("APB access after the core reset did not complete");
-        if (access != 1 && !error && data !== 32'h0)
-            fail($sformatf("core register reads %08h after the core reset, expected 0", data));
+        setup_edge = apb_edge_after(core_release_time);
+        $display("[%t] access %0d in the first cycle after the core reset, APB edge %0d: pslverr %0d, data %08h",
+                 $realtime, access, setup_edge, error, data);
+        if (setup_edge != 1) fail($sformatf("access %0d set up at APB edge %0d after the core reset, not the first", access,
+                                            setup_edge));
+        if (!done || !error || (access != 1 && data !== 32'h0))
+            fail($sformatf("access %0d in the first cycle after the core reset: done %0d, pslverr %0d, data %08h, expected pslverr%0s",
+                           access, done, error, data, access != 1 ? " and 0" : ""));
         @(negedge clk);
         s_axis_tvalid = 1'b0;
         #1500.0;
 
-        // The write happened exactly when no error was given
+        // Check that the refused write was not carried out
         if (access == 1) begin
             apb_read(ADDR_PILOT + 12'(4 * word), data);
-            if (data !== (error ? old_word : ~old_word))
-                fail($sformatf("pilot word %0d reads %08h after a write in the first cycle after the core reset with pslverr %0d",
-                               word, data, error));
+            if (data !== old_word)
+                fail($sformatf("pilot word %0d reads %08h after a refused write in the first cycle after the core reset (old %08h)",
+                               word, data, old_word));
             apb_write(ADDR_PILOT + 12'(4 * word), old_word);
         end
     endtask
 
-    // Read a pilot word in the first access that the core carries out after its reset
+    // Read a pilot word until the core answers again. A read set up at the
+    // first or second APB edge after rst_n rises must end with pslverr, and a
+    // later one must complete normally.
     task automatic pilot_after_reset(input int word, output logic [31:0] data);
         bit error;
         bit done;
         for (int tries = 0; tries < 100; tries++) begin
+            int setup_edge;
             apb_access(1'b0, ADDR_PILOT + 12'(4 * word), 32'h0, data, error, done);
+            setup_edge = apb_edge_after(core_release_time);
+            $display("[%t] pilot word %0d read set up at APB edge %0d after the core reset: done %0d, pslverr %0d", $realtime,
+                     word, setup_edge, done, error);
             if (!done) fail($sformatf("read of pilot word %0d after a core reset did not complete", word));
+            if (done && error != (setup_edge <= CORE_REFUSE_EDGES) && !core_release_on_edge())
+                fail($sformatf("read of pilot word %0d set up at APB edge %0d after a core reset: pslverr %0d", word,
+                               setup_edge, error));
             if (!error) return;
         end
         abort($sformatf("pilot word %0d still reads with pslverr 100 accesses after a core reset", word));
@@ -1863,13 +1937,130 @@
         if (data !== old_word) apb_write(ADDR_PILOT + 12'(4 * word), old_word);
     endtask
 
+    // Clock period as simulated and one falling edge of apb_pclk, to release
+    // core resets at a chosen phase of apb_pclk
+    real clk_measured;
+    real apb_fall_time;
+
+    task automatic measure_clocks;
+        real first;
+        @(posedge clk);
+        first = $realtime;
+        repeat (1000) @(posedge clk);
+        clk_measured = ($realtime - first) / 1000.0;
+        @(negedge apb_pclk);
+        apb_fall_time = $realtime;
+        $display("[%t] clk period %0.4f ns as simulated", $realtime, clk_measured);
+    endtask
+
+    // Set up a core access in the first APB cycle after s_axis_tready is
+    // sampled high again. The APB side sees the pin high by then, so the
+    // access waits for the core if needed and must complete normally.
+    task automatic access_when_core_ready(input bit write, input logic [11:0] address, input logic [31:0] value,
+                                          input string what);
+        logic [31:0] data;
+        real         ready_time;
+        real         setup_delay;
+        int          cycles;
+        int          release_cycles;
+        bit          error;
+        bit          done;
+
+        do @(posedge clk); while (s_axis_tready !== 1'b1);
+        ready_time = $realtime;
+        apb_access(write, address, value, data, error, done);
+        setup_delay = apb_setup_time - ready_time;
+        cycles = apb_last_waits + 2;
+        release_cycles = apb_edge_after(core_release_time) + apb_last_waits + 1;
+        $display("[%t] %0s: setup edge %0.1f ns after s_axis_tready, %0d APB cycles from the setup phase, %0d from the release, pslverr %0d%0s",
+                 $realtime, what, setup_delay, cycles, release_cycles, error, write ? "" : $sformatf(", data %08h", data));
+        if (setup_delay > 30.0)
+            fail($sformatf("%0s: set up %0.1f ns after s_axis_tready, not in the first APB cycle", what, setup_delay));
+        if (!done || error) fail($sformatf("%0s: done %0d, pslverr %0d, expected a normal completion", what, done, error));
+        if (cycles > CORE_ACCESS_CYCLES || release_cycles > CORE_ACCESS_CYCLES)
+            fail($sformatf("%0s: %0d APB cycles from the setup phase and %0d from the release of rst_n, at most %0d", what,
+                           cycles, release_cycles, CORE_ACCESS_CYCLES));
+        if (!write && done && !error && data !== value)
+            fail($sformatf("%0s: data %08h, expected %08h", what, data, value));
+
+        // Read the written word back
+        if (write) begin
+            #200.0;
+            apb_read(address, data);
+            if (data !== value) fail($sformatf("%0s: word reads %08h later, expected %08h", what, data, value));
+        end
+    endtask
+
+    // Hold rst_n low for low_cycles clk periods, release it in the given
+    // eighth of the apb_pclk period after a rising edge, then access the core
+    task automatic access_after_core_reset(input int kind, input int low_cycles, input int eighth);
+        int          word = 130 + eighth;
+        logic [31:0] old_word = pilot_mem[word];
+        real         offset;
+        string       what;
+
+        // Pick the clk edge that puts the release in that eighth
+        forever begin
+            @(posedge clk);
+            offset = $realtime + low_cycles * clk_measured + 2.0 - (apb_fall_time + 10.0);
+            offset -= 20.0 * $floor(offset / 20.0);
+            if (offset >= 2.5 * eighth && offset < 2.5 * (eighth + 1)) break;
+        end
+        #2.0;
+        rst_n = 1'b0;
+        repeat (low_cycles) @(posedge clk);
+        #2.0;
+        rst_n = 1'b1;
+        what = $sformatf("after rst_n low %0d cycles, released %0.1f ns after an APB edge", low_cycles, offset);
+
+        // Wait for s_axis_tready to fall, then access as it rises
+        do @(posedge clk); while (s_axis_tready !== 1'b0);
+        case (kind)
+            0: access_when_core_ready(1'b0, ADDR_SOLVES, 32'h0, {"SOLVES read ", what});
+            1: access_when_core_ready(1'b0, ADDR_SATURATED, 32'h0, {"SATURATED read ", what});
+            2: access_when_core_ready(1'b0, ADDR_W0, 32'h0, {"W0 read ", what});
+            3: access_when_core_ready(1'b0, ADDR_PILOT + 12'(4 * word), old_word, {"PILOT read ", what});
+            default: begin
+                access_when_core_ready(1'b1, ADDR_PILOT + 12'(4 * word), ~old_word, {"PILOT write ", what});
+                apb_write(ADDR_PILOT + 12'(4 * word), old_word);
+            end
+        endcase
+    endtask
+
+    // Access the core as it leaves 80 resets: five kinds of access, eight
+    // release phases, and resets of 2 and 12 clk periods
+    task automatic access_after_core_resets;
+        logic [31:0] solves;
+        logic [31:0] w0;
+        int          low_cycles [0:1] = '{2, 12};
+
+        measure_clocks();
+        apb_read(ADDR_SOLVES, solves);
+        apb_read(ADDR_W0, w0);
+        if (solves == 32'h0 || w0 == 32'h0) fail("SOLVES or W0 is 0 before the core resets, the check proves nothing");
+        $display("[%t] core accesses as the core leaves reset, SOLVES %0d and W0 %08h before", $realtime, solves, w0);
+        foreach (low_cycles[i])
+            for (int eighth = 0; eighth < 8; eighth++)
+                for (int kind = 0; kind < 5; kind++)
+                    access_after_core_reset(kind, low_cycles[i], eighth);
+    endtask
 
     task automatic test_core_reset;
         logic [31:0] data;
         bit error;
         bit done;
         real scale;
-        start_case("workload");
+
+        // Write a pilot word as soon as the core leaves reset after power-up
+        load_case("workload");
+        fork
+            reset_both();
+            begin
+                @(posedge rst_n);
+                access_when_core_ready(1'b1, ADDR_PILOT + 12'(4 * 150), ~pilot_mem[150], "PILOT write after power-up");
+            end
+        join
+        setup_case();
         source_options(0, 0, 1);
         ready_mode = READY_HIGH;
         scale = clk_period / 8.695;
@@ -1887,6 +2078,9 @@
         // Whole case after the resets
         run_case(1'b0);
 
+        // Access the core as it leaves reset
+        access_after_core_resets();
+
         // Short pulse between two APB edges, with a core read pending
         $display("[%t] core reset pulse of 17.4 ns between two APB clock edges", $realtime);
         fork
@@ -1902,8 +2096,14 @@
         join
         if (!done) fail("APB access across the core reset pulse did not complete");
         $display("[%t] read across the pulse: pslverr %0d, data %08h", $realtime, error, data);
+
+        // Read SOLVES, which must not be refused, since no APB edge sampled the pin low
         apb_access(1'b0, ADDR_SOLVES, 32'h0, data, error, done);
-        if (!done) fail("APB access after the core reset pulse did not complete");
+        $display("[%t] SOLVES read after the pulse: %0d wait states, pslverr %0d, data %08h", $realtime, apb_last_waits,
+                 error, data);
+        if (!done || error || data !== 32'h0)
+            fail($sformatf("SOLVES read after the core reset pulse: done %0d, pslverr %0d, data %08h, expected 0", done, error,
+                           data));
         #1500.0;
         apb_expect(ADDR_W0, 32'h0, "coefficient after the core reset pulse");
         apb_expect(ADDR_SOLVES, 32'h0, "solve count after the core reset pulse");
@@ -1997,16 +2197,19 @@
         $display("[%t] CLEAR during the core reset: done %0d, pslverr %0d", $realtime, done, error);
         if (!done || !error) fail("CLEAR during a core reset did not end with pslverr");
 
-        // Release, then read SATURATED in the first APB cycle
+        // Release, then read SATURATED in the first APB cycle, which is refused
         @(posedge apb_pclk);
         #1.0;
         rst_n = 1'b1;
         apb_access(1'b0, ADDR_SATURATED, 32'h0, data, error, done);
-        $display("[%t] SATURATED read in the first cycle after the core reset: pslverr %0d, data %08h", $realtime,
-                 error, data);
-        if (!done) fail("SATURATED read in the first cycle after the core reset did not complete");
-        if (done && !error && data !== 32'h0)
-            fail($sformatf("SATURATED reads %0d in the first cycle after the core reset, expected 0", data));
+        $display("[%t] SATURATED read in the first cycle after the core reset, APB edge %0d: pslverr %0d, data %08h",
+                 $realtime, apb_edge_after(core_release_time), error, data);
+        if (apb_edge_after(core_release_time) != 1)
+            fail($sformatf("SATURATED read set up at APB edge %0d after the core reset, not the first",
+                           apb_edge_after(core_release_time)));
+        if (!done || !error || data !== 32'h0)
+            fail($sformatf("SATURATED read in the first cycle after the core reset: done %0d, pslverr %0d, data %08h, expected pslverr and 0",
+                           done, error, data));
         #1500.0;
         apb_expect(ADDR_SATURATED, 32'h0, "SATURATED after a core reset in traffic");
 
@@ -2114,7 +2317,8 @@
         #1.0;
         apb_presetn = 1'b1;
         config_write(ADDR_CODE, 32'h3);
-        $display("[%t] CODE write in the first cycle after the APB reset: %0d wait states", $realtime, apb_last_waits);
+        $display("[%t] CODE write in the first cycle after the APB reset: %0d wait states of %0d allowed", $realtime,
+                 apb_last_waits, config_wait_bound());
         apb_expect(ADDR_CODE, 32'h3, "CODE written in the first cycle after the APB reset");
         apb_read(ADDR_PILOT + 12'(4 * 200), first_read);
         #1000.0;
@@ -2170,7 +2374,8 @@
                 apb_presetn = 1'b1;
             end
         join
-        $display("[%t] straddling read: done %0d, pslverr %0d, data %08h", $realtime, done, error, data);
+        $display("[%t] straddling read: done %0d, %0d wait states of %0d allowed, pslverr %0d, data %08h", $realtime, done,
+                 apb_last_waits, config_wait_bound(), error, data);
         if (!done) fail("APB access straddling the reset release did not complete");
         if (done && !error && data !== 32'h8)
             fail($sformatf("MIN_SLOTS read straddling the reset release gives %08h", data));
@@ -2178,6 +2383,33 @@
         #1000.0;
         short_frames("defaults after the straddling access");
 
+        // Set up a configuration read and write at each of the first eight
+        // edges after APB resets of two and three cycles. After the shorter
+        // reset the hold starts only at the second edge after the release.
+        for (int cycles = 2; cycles <= 3; cycles++) begin
+            for (int setup_edge = 1; setup_edge <= APB_DECODE_EDGE + 1; setup_edge++) begin
+                for (int write = 0; write < 2; write++) begin
+                    apb_reset_pulse(cycles);
+                    repeat (setup_edge - 1) @(posedge apb_pclk);
+                    apb_access(1'(write), ADDR_MIN_SLOTS, 32'h8, data, error, done);
+                    $display("[%t] MIN_SLOTS %0s set up at APB edge %0d after an APB reset of %0d cycles: %0d wait states of %0d allowed",
+                             $realtime, write ? "write" : "read", apb_setup_edge - apb_release_edge + 1, cycles,
+                             apb_last_waits, config_wait_bound());
+                    if (apb_setup_edge - apb_release_edge + 1 != setup_edge)
+                        fail($sformatf("MIN_SLOTS access aimed at APB edge %0d after an APB reset came at edge %0d", setup_edge,
+                                       apb_setup_edge - apb_release_edge + 1));
+                    if (!done || error || (!write && data !== 32'h8))
+                        fail($sformatf("MIN_SLOTS %0s at APB edge %0d after an APB reset: done %0d, pslverr %0d, data %08h",
+                                       write ? "write" : "read", setup_edge, done, error, data));
+                    if (apb_last_waits != config_wait_bound())
+                        fail($sformatf("MIN_SLOTS %0s at APB edge %0d after an APB reset of %0d cycles: %0d wait states, expected %0d",
+                                       write ? "write" : "read", setup_edge, cycles, apb_last_waits, config_wait_bound()));
+                    #200.0;
+                end
+            end
+        end
+        #1000.0;
+
         // Read back to back as the APB reset falls, at each phase of a
         // transfer, so that apb_pready would be high in the edges where it must clear
         for (int phase = 0; phase < 3; phase++) begin
@@ -2745,6 +2977,13 @@
         apb_busy = 1'b0;
         apb_drop_on_reset = 1'b0;
         apb_last_waits = 0;
+        apb_edge = 0;
+        apb_setup_edge = 0;
+        apb_release_edge = 0;
+        apb_hold_first = 0;
+        apb_hold_last = 0;
+        apb_setup_time = 0.0;
+        core_release_time = 0.0;
         cycle = 0;
         checking = 1'b0;
         measure_latency = 1'b0;
