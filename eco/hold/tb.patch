diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -557,10 +557,205 @@
 
 You should also know these limits of the additions:
 
-* A pilot write that cancels a solve in its last cycle is not aimed at. The
-  core access crosses from ``apb_pclk``, so its cycle cannot be set from the
-  ports, and only a disabled start of frame is placed in that cycle.
+* The derivative's bench does not aim a pilot write at a solve's last cycle,
+  because the core access crosses from ``apb_pclk`` and a write's cycle in the
+  core cannot be told from the ports. Only a disabled start of frame is placed
+  in that cycle. Release 2.1 places a pilot write there as well (section
+  Coefficient hold (release 2.1)).
 * The solve's last cycle is taken from the enabled search and not measured.
   A change that moved both boundaries by one cycle would not be seen.
 * The rounding frames use fractions above one half. A product whose fraction
   is exactly one half is not sent.
+
+Coefficient hold (release 2.1)
+------------------------------
+
+The bench of release 2.1 is the derivative's bench with the patches of the
+coefficient hold (``CTRL`` bit 1 ``HOLD``) applied after the released ones. It
+adds no run and reads one new case, ``hold``. The runs ``guards``, ``edges``,
+``core_reset``, ``apb_reset`` and ``apb_map`` are extended, and all twelve
+runs take about 7.7 s together in Verilator.
+
+Most of the new steps judge ``HOLD`` through one solve. A pilot write clears
+the mask, one frame of matched or opposite polarizations solves to W = 1.0 or
+-1.0, and the frames after it must use the old or the new weight, as the
+bench's own reference gives. ``W0`` and ``W1`` are read back after each step.
+The ``HOLD`` trials of ``edges`` load the pilot words of case ``workload`` for
+these frames.
+
+.. list-table:: Additions of release 2.1
+   :header-rows: 1
+   :widths: 12 44 44
+
+   * - run
+     - drives
+     - checks
+   * - ``guards``
+     - case ``hold``, with ``W0`` and ``W1`` read 50 beats into every frame
+     - every beat and register against the reference model. A held frame
+       reads the coefficients of the frame before it, a disabled frame reads
+       0, and at least three frames are held
+   * - ``guards``
+     - the solving trial of the search with frame 1 held and frame 2 not,
+       frame 1 at tails T - 1, T and T + 1
+     - frame 1 keeps the old weight, frame 2 takes the solve at T - 1 and T
+       and keeps the old weight at T + 1, ``SOLVES`` +1 in each
+   * - ``guards``
+     - a pilot write one cycle before, in and one cycle after the solve's
+       last cycle
+     - ``SOLVES`` +0, +0, +1, ``SKIPS`` and ``ABANDONED`` unchanged, the old
+       weight still in use
+   * - ``edges``
+     - ``CTRL`` 3 written 600 ns before a start of frame behind a ``CODE``
+       write in flight, just before a start and just after one
+     - the first of these frames is held and takes the new ``CODE``. The
+       other two take the solve, and the held frames after them drop the next
+       one
+   * - ``edges``
+     - two ``CODE`` writes back to back against frames of one symbol every
+       two cycles, in ten trials
+     - the frames take the old code, then the first write's, then the
+       second's, and in every trial some frame takes the first write's
+   * - ``core_reset``
+     - a core reset with ``HOLD`` set, then both resets with ``HOLD`` set,
+       the core released first
+     - ``CTRL`` reads 3 in the first APB cycle after the core reset and 0
+       after both. The coefficients reset to 0 and stay 0 until ``HOLD`` is
+       cleared, and after both resets the frames pass with the defaults
+   * - ``apb_reset``
+     - ``ENABLE`` and ``HOLD`` written together, then an APB reset of 8 cycles
+       with a solve pending and a frame started during it
+     - the coefficients stay 0 until ``HOLD`` is cleared, the frame started
+       during the reset is held, ``CTRL`` reads 0 in the first cycle after
+       the release, and the disabled defaults clear the coefficients
+   * - ``apb_map``
+     - ``CTRL`` written with all ones, with ``HOLD`` alone and with every bit
+       but ``HOLD``
+     - reads 3, 2 and 1
+
+Configuration writes still may take up to 16 wait states in general, but the
+writes that these steps make while a transfer is in flight must take none, as
+the register map gives. A read of ``CTRL`` as a reset ends may wait while the
+APB logic is still in reset, and must then end without an error.
+
+Held starts against the solve's end
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The tail T found by the search of ``guards`` puts a start of frame in the
+solve's last cycle. With that frame held, the solve's end wins over the
+start's clear of the pending coefficients (design review F7), so frame 2,
+whose ``HOLD`` is clear, takes them. ``CTRL`` is written 3 at the end of frame
+0's header and 1 eight beats into frame 1. A held start a cycle earlier leaves
+the solve to end after it. A held start a cycle later finds the solve pending
+and drops it, and frame 2 keeps the old weight.
+
+A pilot write in the solve's last cycle
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The cycle in which a pilot write reaches the core follows from the phase of
+its setup edge against ``clk``, so the bench holds that phase fixed. It
+measures the period of ``clk`` as simulated over 1,000 cycles and starts the
+stream at whichever of the next 23 falling edges of ``clk`` brings an APB
+falling edge within 0.44 ns of the aimed time. The aimed phase puts the APB
+rising edge 30 ns after the setup edge on a falling edge of ``clk``, and the
+rising edges 10 and 50 ns after it 1.7 ns from a rising edge of ``clk``. The
+write then reaches the core a fixed number of cycles after its setup edge,
+and a setup edge one period later reaches it exactly one cycle later.
+
+A search of eight trials then moves the write across a start of frame 24 beats
+past tail T, which reaches the multiply stage 24 cycles after the solve's last
+cycle. The last write that still cancels the take of the pending coefficients
+comes in that start's own cycle. A write one cycle later lets the take
+through, and the header's pilot reads, which begin with the start, can delay
+only writes after it. The same write 24 cycles earlier therefore comes in the
+solve's last cycle, and the bench repeats it one cycle before, in and one
+cycle after that cycle, with the next start 200 beats later. In the run of
+the sign-off the take's boundary was 2,693 cycles after the first beat and the
+solve's last cycle took the write set up 2,669 cycles after it.
+
+Bad inputs
+~~~~~~~~~~
+
+Each new check was seen to fail on a copy of the patched RTL with one change
+written in by hand. None of these copies is kept.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 38 14 48
+
+   * - change
+     - run
+     - first failure
+   * - take condition without ``!sym_sof_hold``
+     - ``guards``, ``edges``, ``core_reset``, ``apb_reset``
+     - in ``guards``, beat 2,676 of frame 1 at tail T + 1, then case ``hold``
+       with held frames 2, 3, 4 and 9 reading new coefficients
+   * - a held start's clear of ``pending`` wins over a solve's end in its
+       cycle
+     - ``guards``
+     - frame 2 after the held start at tail T (2,163 beats) keeps the old
+       weight, ``W0`` 0x00004000 where 0x0000C000 is expected
+   * - ``solve_done`` without the pilot write among its kills
+     - ``guards``
+     - ``SOLVES`` up by 1 with the pilot write in the solve's last cycle
+   * - ``CTRL`` bit 1 read as 0, or bit 2 read as ``HOLD``
+     - ``apb_map``, ``core_reset``
+     - ``CTRL`` after writing ones reads 1, or 7, where 3 is expected
+   * - ``reg_hold`` without its reset
+     - ``apb_reset``, ``core_reset``
+     - ``CTRL`` reads 2 in the first cycle after the APB reset and after both
+       resets
+   * - ``HOLD`` applied one frame late
+     - ``edges``
+     - the frame after the write 600 ns before it takes the solve
+   * - a configuration write during a transfer not sent again
+     - ``edges``
+     - the same frame, and the race of ``CTRL`` and ``CODE`` of release 2.0
+   * - ``cfg_hold`` loaded as 0
+     - ``edges``
+     - the same frame, and the held frames after the writes just before and
+       just after a start take the next solve
+   * - ``HOLD`` sent through a synchronizer of its own, outside the transfer
+     - ``edges``
+     - frame 1 is held by the write that ends just before it
+   * - disabled start with ``HOLD`` set keeping the coefficients
+     - ``guards``
+     - beat 19,500 of case ``hold``, the disabled frame
+   * - ``config_hold`` loaded in every cycle
+     - ``edges``
+     - transfer trials 0, 1 and 6 to 9, where no frame takes the first code
+
+Mutants
+~~~~~~~
+
+The sign-off's draw on the patched RTL, from a build folder outside the
+project, held two mutants of the new logic, ``copy_hold`` inverted in the
+frame latch and the value that ``cfg_hold`` loads inverted, and both were
+caught. A first run survived ``config_load`` stuck at 1 as the load condition
+of ``config_hold``, the held copy that now carries ``HOLD``. That mutant lets
+a write made during a transfer reach the transfer in flight, and the transfer
+trials of ``edges`` were added for it. With them the draw caught 27 of 30
+mutants and 19 of 20 in control logic, and lines and branches were covered to
+100%. The four survivors are the derivative's (section Two-lane derivative):
+the segment store's read enable without ``~seg_wr_valid``, bit 7 of the phase
+table's reset value, ``core_up`` stuck at 1 in the clear of the request
+toggles, and ``pa_wdata`` loaded in every cycle but the take. The draw moves
+with the build folder's path.
+
+You should also know these limits of the additions:
+
+* The trial with ``CTRL`` written just before frame 1 expects ``HOLD`` from
+  frame 2 on. The interface specification allows a write that completes less
+  than 600 ns before a start to apply to that frame, so this trial is
+  stricter. It relies on the transfer taking longer than the two ``clk``
+  cycles in which frame 1 is accepted and passes the skid buffer after the
+  write ends.
+* A write after a start cannot reach that frame in a design that takes the
+  copy at the start, so no change of the RTL made the trial with ``CTRL``
+  written just after a start fail.
+* The one-cycle copy of ``HOLD`` in the despreader, which keeps a copy that
+  changes in a start's cycle from that frame, is not aimed at, as for the
+  other fields.
+* The reset values of the core's copy of ``HOLD`` and of the frame's latch
+  cannot be seen at the ports. The first is used only while ``ENABLE`` is at
+  its reset value 0, and the second is replaced at every start before a take.
diff -ruN a/tb/xpic_tb.sv b/tb/xpic_tb.sv
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -395,6 +395,40 @@
             fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, address, data, value));
     endtask
 
+    // Two configuration writes back to back, the second's setup phase in the
+    // cycle in which the first ends
+    task automatic apb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
+                                  input logic [11:0] second_address, input logic [31:0] second_data);
+        logic [11:0] address [0:1] = '{first_address, second_address};
+        logic [31:0] data [0:1] = '{first_data, second_data};
+        while (apb_busy) @(negedge apb_pclk);
+        apb_busy = 1'b1;
+        @(negedge apb_pclk);
+        for (int i = 0; i < 2; i++) begin
+            int waits = 0;
+            apb_paddr   = address[i];
+            apb_pwrite  = 1'b1;
+            apb_pwdata  = data[i];
+            apb_psel    = 1'b1;
+            apb_penable = 1'b0;
+            @(negedge apb_pclk);
+            apb_penable = 1'b1;
+            while (!apb_pready) begin
+                @(negedge apb_pclk);
+                waits++;
+                if (waits > 400) abort($sformatf("APB write to %03h hangs, apb_pready low for 400 cycles", address[i]));
+            end
+            if (waits != 0 || apb_pslverr)
+                fail($sformatf("APB write %08h to %03h back to back: %0d wait states, pslverr %0d", data[i], address[i],
+                               waits, apb_pslverr));
+            @(negedge apb_pclk);
+        end
+        apb_psel    = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite  = 1'b0;
+        apb_busy    = 1'b0;
+    endtask
+
     // Resets and set-up
 
     bit  initial_reset_done;
@@ -852,6 +886,10 @@
     int           core_reset_edges;
     int           core_quiet;
 
+    // Output beats kept for a step that judges them itself
+    bit           capture_on;
+    logic [111:0] captured [$];
+
     task automatic stream_restart(input int limit, input int shape, input bit reference);
         checking      = 1'b1;
         case_limit    = limit;
@@ -888,6 +926,7 @@
         logic [111:0] shape_mask;
         shape_mask = {2'b00, 2'b11, 12'hFFF, 96'h0};
         out_count++;
+        if (capture_on) captured.push_back(actual);
         if (!checking) return;
 
         // Expected beats of the case file
@@ -1779,6 +1818,9 @@
         // the solve's last cycle
         solve_race_search();
         solve_disable_race();
+        solve_hold_race();
+        solve_pilot_race();
+        test_hold_case();
     endtask
 
     // One solve against the next start of frame. A pilot write first clears the
@@ -1891,6 +1933,249 @@
         end
     endtask
 
+    // The trials of the search again with frame 1 held and frame 2 not, frame
+    // 1 at the same three tails. The solve stays pending through a held start
+    // up to its last cycle, where its end wins over the start's clear, so
+    // frame 2 takes it. One a cycle later drops it, and frame 2 keeps the old weight.
+    task automatic solve_hold_race;
+        logic [31:0] solves [0:1];
+        $display("[%t] solve against a held start of frame, tails %0d to %0d beats", $realtime,
+                 race_last_old - 1, race_last_old + 1);
+        for (int tail = race_last_old - 1; tail <= race_last_old + 1; tail++) begin
+            int polarity = (race_weight == 1) ? -1 : 1;
+            bit taken = (tail <= race_last_old);
+            apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
+            #200.0;
+            apb_read(ADDR_SOLVES, solves[0]);
+            stream_restart(0, 0, 1'b1);
+            weight_plan[0] = race_weight;
+            weight_plan[1] = race_weight;
+            weight_plan[2] = taken ? polarity : race_weight;
+            add_frame_pair(0, 1024 + tail * L, 1'b1, 128, 32'h0, polarity);
+            add_frame(0, 200 * L, 1'b1);
+            add_frame(0, 40, 1'b1);
+
+            // Set HOLD well inside frame 0 and clear it once frame 1 has started
+            fork
+                send_own();
+                begin
+                    wait (drive_index >= HEADER_BEATS);
+                    config_write(ADDR_CTRL, 32'h3);
+                    wait (drive_index >= HEADER_BEATS + tail + 8);
+                    config_write(ADDR_CTRL, 32'h1);
+                end
+            join
+            drain_own($sformatf("solve against a held start of frame %0d beats after the header", tail));
+            apb_read(ADDR_SOLVES, solves[1]);
+            $display("[%t] held start of frame %0d beats after the header: frame 2 %0s the solve", $realtime, tail,
+                     taken ? "takes" : "keeps the old weight, dropping");
+            if (solves[1] !== solves[0] + 32'h1)
+                fail($sformatf("SOLVES went from %0d to %0d over a solve and a held start", solves[0], solves[1]));
+            if (taken) race_weight = polarity;
+            apb_expect(ADDR_W0, weight_coefficient(race_weight, 0), "W0 after a held start and one without HOLD");
+            apb_expect(ADDR_W1, weight_coefficient(race_weight, 1), "W1 after a held start and one without HOLD");
+        end
+    endtask
+
+    // Clock period as simulated and one falling edge of apb_pclk, for the
+    // trials that place an APB access at a chosen clk cycle of the stream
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
+    // Stream the queued frames with a pilot write whose setup edge comes
+    // cycles clk periods after the first beat is accepted, plus a fixed phase.
+    // The stream starts at whichever of the next 23 falling edges of clk puts
+    // an APB falling edge nearest that time, which holds the phase to within
+    // 0.44 ns. The phase puts the APB rising edge 30 ns after the setup edge
+    // on a falling edge of clk, and those 10 and 50 ns after it 1.7 ns from a
+    // rising edge of clk, so every trial's write reaches the core the same
+    // number of cycles after its setup edge.
+    task automatic send_with_pilot_write(input int cycles, input int word);
+        real phase = clk_measured / 2.0 - 30.0;
+        real best = 100.0;
+        real setup_time = 0.0;
+        int  wait_edges = 0;
+        while (phase < 0.0) phase += clk_measured;
+        @(negedge clk);
+        for (int edges = 0; edges < 23; edges++) begin
+            real target = $realtime + (edges + 1.5 + cycles) * clk_measured + phase;
+            real fall = apb_fall_time + 20.0 * $rtoi((target - apb_fall_time) / 20.0 + 0.5);
+            real error = (fall > target) ? fall - target : target - fall;
+            if (error < best) begin
+                best = error;
+                wait_edges = edges;
+                setup_time = fall;
+            end
+        end
+        repeat (wait_edges) @(negedge clk);
+        fork
+            send_own();
+            begin
+                #(setup_time - 15.0 - $realtime);
+                apb_write(ADDR_PILOT + 12'(4 * word), pilot_mem[word]);
+            end
+        join
+    endtask
+
+    // One solve with a pilot write cycles clk periods after the first beat,
+    // and frame 1 starting tail beats after frame 0's header. Frames 1 and 2
+    // may keep the old weight or take the new one, but both must do the
+    // same. SKIPS and ABANDONED must not move.
+    task automatic pilot_race(input int tail, input int cycles, output bit took_new, output int solve_step);
+        int polarity = (race_weight == 1) ? -1 : 1;
+        int choice [1:2];
+        logic [31:0] counts [0:1][0:2];
+        logic [11:0] address [0:2] = '{ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED};
+        apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
+        #200.0;
+        for (int i = 0; i < 3; i++) apb_read(address[i], counts[0][i]);
+        stream_restart(0, 0, 1'b1);
+        weight_plan[0] = race_weight;
+        for (int frame = 1; frame <= 2; frame++) begin
+            weight_plan[frame] = race_weight;
+            weight_plan_alt[frame] = polarity;
+        end
+        add_frame_pair(0, 1024 + tail * L, 1'b1, 128, 32'h0, polarity);
+        add_frame(0, 200 * L, 1'b1);
+        add_frame(0, 40, 1'b1);
+        send_with_pilot_write(cycles, 17);
+        drain_own($sformatf("pilot write %0d cycles after the first beat, start of frame %0d beats after the header",
+                            cycles, tail));
+        for (int i = 0; i < 3; i++) apb_read(address[i], counts[1][i]);
+        solve_step = counts[1][0] - counts[0][0];
+        for (int frame = 1; frame <= 2; frame++) choice[frame] = frame_choice.exists(frame) ? frame_choice[frame] : 0;
+        if (choice[1] == 0 || choice[1] != choice[2])
+            fail($sformatf("frames 1 and 2 after a pilot write %0d cycles after the first beat take weights %0d and %0d",
+                           cycles, choice[1], choice[2]));
+        if (counts[1][1] !== counts[0][1] || counts[1][2] !== counts[0][2])
+            fail($sformatf("SKIPS %0d to %0d and ABANDONED %0d to %0d over a solve and a pilot write", counts[0][1],
+                           counts[1][1], counts[0][2], counts[1][2]));
+        took_new = (choice[1] == 2);
+        if (took_new) race_weight = polarity;
+        $display("[%t] pilot write %0d cycles after the first beat: SOLVES +%0d, frames 1 and 2 %0s weight", $realtime,
+                 cycles, solve_step, took_new ? "new" : "old");
+    endtask
+
+    // Place a pilot write in the solve's last cycle. A first search moves the
+    // write across a start of frame PILOT_LEAD beats past the last tail that
+    // keeps the old weight, which reaches the multiply stage PILOT_LEAD cycles
+    // after the solve's last cycle. The last write that still cancels the take
+    // comes in that start's own cycle, so the same write PILOT_LEAD cycles
+    // earlier comes in the solve's last cycle. Writes one cycle before and in
+    // it drop the solve uncounted, and one a cycle later finds it counted and
+    // clears it from use.
+    localparam int PILOT_LEAD = 24;
+
+    task automatic solve_pilot_race;
+        int  tail = race_last_old + PILOT_LEAD;
+        int  low = HEADER_BEATS + tail - 40;
+        int  high = HEADER_BEATS + tail + 8;
+        int  last_cycle;
+        int  step;
+        bit  took_new;
+        measure_clocks();
+        $display("[%t] pilot write against a start of frame %0d beats after the header, %0d to %0d cycles after the first beat",
+                 $realtime, tail, low, high);
+        pilot_race(tail, low, took_new, step);
+        if (took_new) fail($sformatf("pilot write %0d cycles after the first beat lets the take through", low));
+        pilot_race(tail, high, took_new, step);
+        if (!took_new) fail($sformatf("pilot write %0d cycles after the first beat still cancels the take", high));
+        while (high - low > 1) begin
+            int middle = (low + high) / 2;
+            pilot_race(tail, middle, took_new, step);
+            if (took_new) high = middle;
+            else low = middle;
+        end
+        last_cycle = low - PILOT_LEAD;
+        $display("[%t] last pilot write that cancels the take: %0d cycles after the first beat, so %0d comes in the solve's last cycle",
+                 $realtime, low, last_cycle);
+
+        // Pilot writes around the solve's last cycle, with frame 1 well after it
+        for (int cycles = last_cycle - 1; cycles <= last_cycle + 1; cycles++) begin
+            int counted = (cycles > last_cycle) ? 1 : 0;
+            pilot_race(race_last_old + 200, cycles, took_new, step);
+            if (step != counted)
+                fail($sformatf("SOLVES went up by %0d with a pilot write %0d cycles after the first beat, %0s the solve's last cycle",
+                               step, cycles, counted ? "a cycle after" : (cycles == last_cycle ? "in" : "before")));
+            if (took_new) fail($sformatf("frames after a pilot write %0d cycles after the first beat took a cancelled solve", cycles));
+            apb_expect(ADDR_W0, weight_coefficient(race_weight, 0), "W0 after a solve cancelled by a pilot write");
+            apb_expect(ADDR_W1, weight_coefficient(race_weight, 1), "W1 after a solve cancelled by a pilot write");
+        end
+    endtask
+
+    // Case hold, with W0 and W1 read in every frame. A held frame must read
+    // the coefficients of the frame before it, and a disabled frame 0.
+    task automatic test_hold_case;
+        int          starts [$];
+        logic [31:0] ctrl [$];
+        logic [31:0] frame_w0 [$];
+        logic [31:0] frame_w1 [$];
+        logic [31:0] value;
+        logic [31:0] w0;
+        logic [31:0] w1;
+        int          change = 0;
+        int          held = 0;
+        int          held_nonzero = 0;
+        int          changed = 0;
+
+        start_case("hold");
+        value = setup_value(ADDR_CTRL, 32'h0);
+        for (int i = 0; i < case_beats; i++) begin
+            if (stream_mem[i][86]) begin
+                if (change_mem[change][43:32] == ADDR_CTRL) value = change_mem[change][31:0];
+                change++;
+            end
+            if (stream_mem[i][80]) begin
+                starts.push_back(i);
+                ctrl.push_back(value);
+            end
+        end
+        source_options(0, 0, 1);
+        ready_mode = READY_HIGH;
+        fork
+            run_case(1'b0);
+            for (int frame = 0; frame < starts.size(); frame++) begin
+                wait (drive_index >= starts[frame] + 100 / L);
+                apb_read(ADDR_W0, w0);
+                apb_read(ADDR_W1, w1);
+                frame_w0.push_back(w0);
+                frame_w1.push_back(w1);
+                $display("[%t] frame %0d, CTRL %0d: W0 %08h W1 %08h", $realtime, frame, ctrl[frame], w0, w1);
+            end
+        join
+
+        // Compare each frame with the one before
+        for (int frame = 1; frame < starts.size(); frame++) begin
+            if (!ctrl[frame][0]) begin
+                if (frame_w0[frame] !== 32'h0 || frame_w1[frame] !== 32'h0)
+                    fail($sformatf("disabled frame %0d reads W0 %08h W1 %08h", frame, frame_w0[frame], frame_w1[frame]));
+            end else if (ctrl[frame][1]) begin
+                held++;
+                if (frame_w0[frame] != 32'h0) held_nonzero++;
+                if (frame_w0[frame] !== frame_w0[frame - 1] || frame_w1[frame] !== frame_w1[frame - 1])
+                    fail($sformatf("held frame %0d reads W0 %08h W1 %08h, frame %0d read W0 %08h W1 %08h", frame,
+                                   frame_w0[frame], frame_w1[frame], frame - 1, frame_w0[frame - 1], frame_w1[frame - 1]));
+            end else if (frame_w0[frame] !== frame_w0[frame - 1] || frame_w1[frame] !== frame_w1[frame - 1]) begin
+                changed++;
+            end
+        end
+        $display("[%t] case hold: %0d held frames, %0d with coefficients other than 0, %0d frames took a solve",
+                 $realtime, held, held_nonzero, changed);
+        if (held < 3 || held_nonzero == 0 || changed == 0)
+            fail("case hold has too few held frames or takes no solve, the check proves nothing");
+    endtask
+
     // Core reset at a phase after a rising clock edge, in mid-traffic
     task automatic core_reset_in_traffic(input int beat, input real phase, input int hold, input int access);
         logic [31:0] data;
@@ -2118,6 +2403,65 @@
         apb_expect(ADDR_W0, 32'h0, "W0 after frames without carrier pairs");
 
         core_reset_saturated();
+        core_reset_hold();
+    endtask
+
+    // Core reset with HOLD set. The coefficients reset to 0 and CTRL keeps
+    // both bits, so the core takes HOLD again with the configuration it is
+    // sent and keeps the coefficients at 0 until HOLD is cleared. Then both
+    // resets with HOLD set return CTRL to 0 and the core to the defaults.
+    task automatic core_reset_hold;
+        $display("[%t] core reset with HOLD set", $realtime);
+        config_write(ADDR_CODE, 32'h0);
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        config_write(ADDR_CTRL, 32'h1);
+        #1000.0;
+        solve_and_next(1, 0, 1, "solve before HOLD");
+        config_write(ADDR_CTRL, 32'h3);
+        #1000.0;
+        solve_and_next(-1, 1, 1, "solve dropped by a held frame");
+
+        // Core reset, then CTRL read in the first APB cycle after its release
+        @(posedge clk);
+        #2.0;
+        rst_n = 1'b0;
+        repeat (12) @(posedge clk);
+        @(posedge apb_pclk);
+        #1.0;
+        rst_n = 1'b1;
+        apb_expect(ADDR_CTRL, 32'h3, "CTRL read in the first APB cycle after a core reset with HOLD set");
+        #1500.0;
+        apb_expect(ADDR_W0, 32'h0, "W0 after a core reset with HOLD set");
+        apb_expect(ADDR_W1, 32'h0, "W1 after a core reset with HOLD set");
+        solve_and_next(1, 0, 0, "solve dropped by a held frame after the core reset");
+        config_write(ADDR_CTRL, 32'h1);
+        #1000.0;
+        solve_and_next(-1, 0, -1, "solve taken after HOLD is cleared");
+
+        // Both resets with HOLD set, the core released first
+        $display("[%t] both resets with HOLD set", $realtime);
+        config_write(ADDR_CTRL, 32'h3);
+        #1000.0;
+        solve_and_next(1, -1, -1, "solve dropped by a held frame before both resets");
+        initial_reset_done = 1'b0;
+        rst_n = 1'b0;
+        apb_presetn = 1'b0;
+        repeat (20) @(posedge clk);
+        #1.5;
+        rst_n = 1'b1;
+        @(posedge apb_pclk);
+        #2.0;
+        apb_presetn = 1'b1;
+        initial_reset_done = 1'b1;
+        reference_code(4'h0, $realtime, $realtime + 1000.0);
+        ctrl_after_reset(32'h0, "both resets with HOLD set");
+        #1500.0;
+        apb_expect(ADDR_W0, 32'h0, "W0 after both resets with HOLD set");
+        short_frames("defaults after both resets with HOLD set");
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        config_write(ADDR_CTRL, 32'h1);
+        #1000.0;
+        solve_and_next(1, 0, 1, "solve taken after both resets");
     endtask
 
     // Core reset in a stream of clipped symbols at zero coefficients. While it
@@ -2197,6 +2541,43 @@
         reference_code(4'h0, $realtime - 20.0 * cycles, $realtime + 1000.0);
     endtask
 
+    // Read CTRL in the first APB cycle after a reset ends. The access may wait
+    // while the APB logic is still in reset, but must end without an error.
+    task automatic ctrl_after_reset(input logic [31:0] value, input string what);
+        logic [31:0] data;
+        bit error;
+        bit done;
+        apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, done);
+        $display("[%t] CTRL read in the first cycle after %0s: %0d wait states, pslverr %0d, data %08h", $realtime, what,
+                 apb_last_waits, error, data);
+        if (!done || error || data !== value)
+            fail($sformatf("CTRL read in the first cycle after %0s: done %0d, pslverr %0d, data %08h, expected %08h", what,
+                           done, error, data, value));
+    endtask
+
+    // Solve in one frame after a pilot write has cleared the mask, then send
+    // a frame of 200 beats that must use weight next_weight. The solving
+    // frame uses old_weight.
+    task automatic solve_and_next(input int polarity, input int old_weight, input int next_weight, input string what);
+        logic [31:0] solves;
+        apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
+        #200.0;
+        apb_read(ADDR_SOLVES, solves);
+        stream_restart(0, 0, 1'b1);
+        weight_plan[0] = old_weight;
+        weight_plan[1] = next_weight;
+        add_frame_pair(0, 1024 + 96, 1'b1, 128, 32'h0, polarity);
+        send_own();
+        drain_own($sformatf("%0s, solving frame", what));
+        repeat (3000) @(posedge clk);
+        apb_expect(ADDR_SOLVES, solves + 32'h1, $sformatf("SOLVES, %0s", what));
+        add_frame(0, 200 * L, 1'b1);
+        send_own();
+        drain_own($sformatf("%0s, frame after the solve", what));
+        apb_expect(ADDR_W0, weight_coefficient(next_weight, 0), $sformatf("W0, %0s", what));
+        apb_expect(ADDR_W1, weight_coefficient(next_weight, 1), $sformatf("W1, %0s", what));
+    endtask
+
     // Short frames at spreading factors 1, 2 and 4 with the code in force
     task automatic short_frames(input string what);
         stream_restart(0, 0, 1'b1);
@@ -2392,6 +2773,61 @@
         short_frames("defaults after resets in scan mode");
 
         apb_reset_saturated();
+        apb_reset_hold();
+    endtask
+
+    // APB reset with HOLD set. ENABLE and HOLD written together keep the
+    // coefficients at 0 through a solve, and with HOLD cleared the next solve
+    // is taken. Once HOLD holds that weight, a solve is left pending and a
+    // frame starts while the APB reset is held: the core keeps its copy, so
+    // that frame is held and drops the solve. CTRL must read 0 from the first
+    // cycle after the release, and the default configuration that follows
+    // disables the frames, which clear the coefficients.
+    task automatic apb_reset_hold;
+        $display("[%t] APB reset with HOLD set", $realtime);
+        config_write(ADDR_CODE, 32'h0);
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        config_write(ADDR_CTRL, 32'h3);
+        #1000.0;
+        solve_and_next(1, 0, 0, "solve dropped with ENABLE and HOLD written together");
+        config_write(ADDR_CTRL, 32'h1);
+        #1000.0;
+        solve_and_next(-1, 0, -1, "solve taken with HOLD cleared");
+        config_write(ADDR_CTRL, 32'h3);
+        #1000.0;
+        apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
+        #200.0;
+        stream_restart(0, 0, 1'b1);
+        weight_plan[0] = -1;
+        weight_plan[1] = -1;
+        add_frame_pair(0, 1024 + 96, 1'b1, 128, 32'h0, 1);
+        send_own();
+        drain_own("solving frame before the APB reset");
+        repeat (3000) @(posedge clk);
+
+        // Frame started while the APB reset is held, then CTRL read in the first cycle after it
+        @(posedge apb_pclk);
+        #4.0;
+        apb_presetn = 1'b0;
+        reference_code(4'h0, $realtime, $realtime + 1000.0);
+        repeat (8) @(posedge apb_pclk);
+        add_frame(0, 200 * L, 1'b1);
+        send_own();
+        @(posedge apb_pclk);
+        #1.0;
+        apb_presetn = 1'b1;
+        ctrl_after_reset(32'h0, "an APB reset with HOLD set");
+        drain_own("frame held through the APB reset");
+        apb_expect(ADDR_W0, weight_coefficient(-1, 0), "W0 after a frame held through the APB reset");
+        apb_expect(ADDR_W1, weight_coefficient(-1, 1), "W1 after a frame held through the APB reset");
+        #1000.0;
+        short_frames("defaults after an APB reset with HOLD set");
+        apb_expect(ADDR_W0, 32'h0, "W0 after an APB reset with HOLD set");
+        apb_expect(ADDR_W1, 32'h0, "W1 after an APB reset with HOLD set");
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        config_write(ADDR_CTRL, 32'h1);
+        #1000.0;
+        solve_and_next(1, 0, 1, "solve taken after an APB reset with HOLD set");
     endtask
 
     // APB reset in a stream of clipped symbols at zero coefficients. The core
@@ -2469,7 +2905,7 @@
         apb_write(ADDR_CODE, 32'hFFFF_FFFF);
         apb_write(ADDR_MIN_SLOTS, 32'hFFFF_FFFF);
         apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
-        apb_expect(ADDR_CTRL, 32'h1, "CTRL after writing ones");
+        apb_expect(ADDR_CTRL, 32'h3, "CTRL after writing ones");
         apb_expect(ADDR_CODE, 32'hF, "CODE after writing ones");
         apb_expect(ADDR_MIN_SLOTS, 32'h3F, "MIN_SLOTS after writing ones");
         apb_expect(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR after writing ones");
@@ -2477,6 +2913,10 @@
         apb_expect(ADDR_CODE + 12'h3, 32'hA, "CODE with address bits 1 and 0 set");
         apb_write(ADDR_MIN_SLOTS, 32'h0000_0021);
         apb_expect(ADDR_MIN_SLOTS, 32'h21, "MIN_SLOTS after writing 33");
+        apb_write(ADDR_CTRL, 32'h2);
+        apb_expect(ADDR_CTRL, 32'h2, "CTRL after writing HOLD alone");
+        apb_write(ADDR_CTRL, 32'hFFFF_FFFD);
+        apb_expect(ADDR_CTRL, 32'h1, "CTRL after writing ones but HOLD");
         apb_write(ADDR_CTRL, 32'h0);
         apb_write(ADDR_CODE, 32'h0);
         apb_write(ADDR_MIN_SLOTS, 32'h8);
@@ -2839,6 +3279,167 @@
         if (latency_worst > 8) fail($sformatf("latency %0d cycles, above 8", latency_worst));
 
         config_race();
+        hold_race();
+        transfer_race();
+    endtask
+
+    // CODE written twice back to back while frames of one symbol at spreading
+    // factor 4 start every 4 / L beats. The first write's transfer is loaded
+    // before the second write, and its data must hold still until the core
+    // has taken it, so the frames must take the first code before the second.
+    // The core acknowledges each transfer through the APB domain's
+    // synchronizer before the next is sent, which keeps the first code for
+    // several frames. The trials start the writes one APB cycle later each,
+    // which steps the phase of the writes against clk by 2.6 ns.
+    localparam int TRANSFER_FRAMES = 80;
+    localparam int TRANSFER_TRIALS = 10;
+
+    function automatic logic [47:0] one_symbol(input int first_beat, input logic [3:0] code);
+        logic signed [12:0] sums [0:3] = '{default: 13'sd0};
+        int clipped;
+        for (int n = 0; n < 4; n++)
+            for (int p = 0; p < 4; p++)
+                sums[p] += code[n] ? -chip(stream_mem[first_beat + n / L][40*L-1:0], n % L, p)
+                                   : chip(stream_mem[first_beat + n / L][40*L-1:0], n % L, p);
+        return lane_word(sums, 0, clipped);
+    endfunction
+
+    task automatic transfer_race;
+        logic [3:0] codes [0:2] = '{4'h0, 4'h5, 4'h3};
+        int beats = 4 / L;
+        $display("[%t] CODE written twice back to back against frames of one symbol, %0d trials", $realtime,
+                 TRANSFER_TRIALS);
+        config_write(ADDR_CTRL, 32'h0);
+        config_write(ADDR_CODE, 32'(codes[0]));
+        #1000.0;
+        for (int trial = 0; trial < TRANSFER_TRIALS; trial++) begin
+            int seen [0:2] = '{0, 0, 0};
+            int latest = 0;
+            stream_restart(0, 0, 1'b0);
+            checking = 1'b0;
+            captured.delete();
+            capture_on = 1'b1;
+            for (int frame = 0; frame < TRANSFER_FRAMES; frame++) add_frame(2, 4, 1'b1);
+            fork
+                send_own();
+                begin
+                    wait (drive_index >= 20);
+                    repeat (trial) @(posedge apb_pclk);
+                    apb_write_pair(ADDR_CODE, 32'(codes[1]), ADDR_CODE, 32'(codes[2]));
+                end
+            join
+            repeat (100) @(posedge clk);
+            capture_on = 1'b0;
+            if (captured.size() != TRANSFER_FRAMES)
+                fail($sformatf("%0d output beats for %0d frames of one symbol", captured.size(), TRANSFER_FRAMES));
+
+            // Find the code of each frame, which must not go back
+            for (int frame = 0; frame < TRANSFER_FRAMES && frame < captured.size(); frame++) begin
+                int hits = 0;
+                int code = 0;
+                for (int k = 0; k < 3; k++) begin
+                    if (captured[frame][47:0] === one_symbol(frame * beats, codes[k])) begin
+                        hits++;
+                        code = k;
+                    end
+                end
+                if (hits == 0)
+                    fail($sformatf("frame %0d of transfer trial %0d matches no code: %0s", frame, trial,
+                                   describe(captured[frame])));
+                if (hits != 1) continue;
+                seen[code]++;
+                if (code < latest)
+                    fail($sformatf("frame %0d of transfer trial %0d takes code %0d after code %0d", frame, trial, code,
+                                   latest));
+                if (code > latest) latest = code;
+            end
+            $display("[%t] transfer trial %0d: %0d frames with the old code, %0d with the first write's, %0d with the second's",
+                     $realtime, trial, seen[0], seen[1], seen[2]);
+            if (seen[1] == 0)
+                fail($sformatf("transfer trial %0d: no frame took the first code, the second write reached the first transfer",
+                               trial));
+            if (seen[0] == 0 || latest != 2)
+                fail($sformatf("transfer trial %0d: the frames did not cross both writes", trial));
+            config_write(ADDR_CODE, 32'(codes[0]));
+            #1000.0;
+        end
+    endtask
+
+    // HOLD written around a start of frame and around a configuration
+    // transfer. In each trial frame 0 solves and CTRL is written 3 before
+    // frame 1: a held frame 1 keeps the old weight and drops the solve, one
+    // that is not held takes it. Trial 0 writes CODE and then CTRL while the
+    // CODE transfer is in flight, completing 600 ns before frame 1, which must
+    // be held and take the new CODE. Trials 1 and 2 write CTRL just before and
+    // just after frame 1 starts, so frame 1 must take the solve, and the held
+    // frames after it must drop the next one. Every trial starts with CTRL 1
+    // and then CODE written while the CTRL transfer is in flight.
+    task automatic hold_race;
+        logic [31:0] solves;
+        $display("[%t] CTRL 3 written around a start of frame, after a reset", $realtime);
+        reset_both();
+        code_old = 4'h0;
+        code_new = 4'h0;
+        code_from = 0.0;
+        code_sure = 0.0;
+        load_case("workload");
+        load_pilots();
+        config_write(ADDR_MIN_SLOTS, 32'd1);
+        race_weight = 0;
+        for (int trial = 0; trial < 3; trial++) begin
+            int polarity = (race_weight == 1) ? -1 : 1;
+            config_write(ADDR_CTRL, 32'h1);
+            config_write(ADDR_CODE, 32'(trial == 2));
+            if (apb_last_waits != 0) fail($sformatf("CODE write behind a CTRL transfer had %0d wait states", apb_last_waits));
+            #1000.0;
+            apb_write(ADDR_PILOT + 12'(4 * 17), pilot_mem[17]);
+            #200.0;
+            apb_read(ADDR_SOLVES, solves);
+            stream_restart(0, 0, 1'b1);
+            weight_plan[0] = race_weight;
+            add_frame_pair(0, 1024 + 96, 1'b1, 128, 32'h0, polarity);
+            send_own();
+            drain_own($sformatf("HOLD trial %0d, solving frame", trial));
+            repeat (3000) @(posedge clk);
+            apb_expect(ADDR_SOLVES, solves + 32'h1, "SOLVES after the solving frame of a HOLD trial");
+
+            // Frame 1 held by a write 600 ns before it
+            if (trial == 0) begin
+                weight_plan[1] = race_weight;
+                weight_plan[2] = race_weight;
+                add_frame(0, 200 * L, 1'b1);
+                add_frame(0, 40, 1'b1);
+                config_write(ADDR_CODE, 32'h1);
+                config_write(ADDR_CTRL, 32'h3);
+                if (apb_last_waits != 0) fail($sformatf("CTRL write behind a CODE transfer had %0d wait states", apb_last_waits));
+                #600.0;
+                send_own();
+                drain_own("frame 1 held by CTRL 3 written 600 ns before it");
+                apb_expect(ADDR_W0, weight_coefficient(race_weight, 0), "W0 after a held frame");
+                continue;
+            end
+
+            // Frame 1 not held by a write just before or just after it, later frames held
+            weight_plan[1] = polarity;
+            add_frame(0, 200 * L, 1'b1);
+            if (trial == 1) begin
+                config_write(ADDR_CTRL, 32'h3);
+                send_own();
+            end else begin
+                fork
+                    send_own();
+                    begin
+                        wait (drive_index >= 1);
+                        config_write(ADDR_CTRL, 32'h3);
+                    end
+                join
+            end
+            drain_own($sformatf("frame 1 with CTRL 3 written just %0s it", trial == 1 ? "before" : "after"));
+            race_weight = polarity;
+            solve_and_next(-polarity, polarity, polarity,
+                           $sformatf("solve dropped after CTRL 3 written just %0s a start", trial == 1 ? "before" : "after"));
+        end
+        apb_expect(ADDR_CTRL, 32'h3, "CTRL after the HOLD trials");
     endtask
 
     // CTRL written, then a frame sent 0 to 80 cycles after a CODE write starts.
@@ -2914,6 +3515,7 @@
         checking = 1'b0;
         measure_latency = 1'b0;
         case_done = 1'b0;
+        capture_on = 1'b0;
         out_count = 0;
         in_count = 0;
         in_accepted = 1'b0;
