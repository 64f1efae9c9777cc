diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,9 +6,9 @@
 specification and the interface specification bit for bit: despreading to 13
 bits, the correlator's rounded 16-bit segment sums, the segment stores and the
 phase table, the averager's quarter-wave derotation and 27-bit accumulators,
-the estimator's guards and rounded division, and the canceller's rounding and
-12-bit saturation. It models frames, not cycles, so the timing rules below
-stand in for the design's latencies.
+the estimator's guards and rounded division, the canceller's rounding and
+12-bit saturation, and the count of saturated symbols. It models frames, not
+cycles, so the timing rules below stand in for the design's latencies.
 
 It needs Python 3 and its standard library only.
 
@@ -82,8 +82,8 @@
        ``m_axis_tuser`` in 109 to 108
    * - ``regs.hex``
      - 8
-     - ``W0``, ``W1``, ``SOLVES``, ``SKIPS``, ``ABANDONED``, ``SLOT_MASK`` after the
-       stream has drained and 4,000 more cycles
+     - ``W0``, ``W1``, ``SOLVES``, ``SKIPS``, ``ABANDONED``, ``SLOT_MASK``,
+       ``SATURATED`` after the stream has drained and 4,000 more cycles
 
 The testbench must reset both domains, load all pilot words, do the setup
 writes and wait at least 1,000 ns before the first beat. A case with flag bit 1
@@ -114,6 +114,20 @@
 write after an abandoned pass, because the 1,000 ns wait could let that pass
 finish.
 
+Saturated symbols
+-----------------
+
+A symbol adds one to ``SATURATED`` when at least one of its four parts (y0 I,
+y0 Q, y1 I, y1 Q) rounds to a value outside [-2,048, 2,047], so that
+saturation replaces it. A part that rounds to exactly -2,048 or 2,047 does not
+count. Every symbol of a frame counts once, header symbols included, and the
+count stops at 65,535. A ``CLEAR`` change write clears it with the other
+counters, at the start of frame of its beat.
+
+The block counts a symbol as it enters the output stage, up to four beats
+ahead of the port. The model counts whole frames, so its value is the one that
+you read once the output has drained, as the ``regs.hex`` timing gives.
+
 One-lane cases
 --------------
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -302,7 +302,7 @@
             value = model.wrap(tdata >> (12 * field), 12)
             saturated_high += value == 2047
             saturated_low += value == -2048
-    print("  registers: W0 %08x, W1 %08x, SOLVES %d, SKIPS %d, ABANDONED %d, SLOT_MASK %08x"
+    print("  registers: W0 %08x, W1 %08x, SOLVES %d, SKIPS %d, ABANDONED %d, SLOT_MASK %08x, SATURATED %d"
           % tuple(registers))
     print("  outputs at 2047: %d, at -2048: %d" % (saturated_high, saturated_low))
     solved = [record for record in xpic.log if "solution" in record]
diff -ruN a/model/xpic_model.py b/model/xpic_model.py
--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -23,6 +23,7 @@
 ADDR_W0 = 0x020
 ADDR_W1 = 0x024
 ADDR_CLEAR = 0x028
+ADDR_SATURATED = 0x02C
 ADDR_PILOT = 0x800
 
 QUARTER_WAVE = [round(32767 * math.sin((2 * k + 1) * math.pi / 1024)) for k in range(256)]
@@ -47,6 +48,10 @@
     return saturate(value, 12)
 
 
+def clipped12(value):
+    return value != sat12(value)
+
+
 def spreading_factor(sf_field):
     return (1, 2, 4, 4)[sf_field & 3]
 
@@ -64,21 +69,28 @@
 
 # Canceller
 
-def cancel_part(x, w, x_other):
+def rounded_part(x, w, x_other):
     # complex w times x_other, full width
     product_re = w[0] * x_other[0] - w[1] * x_other[1]
     product_im = w[0] * x_other[1] + w[1] * x_other[0]
     y_re = (x[0] * (1 << 14) - product_re + (1 << 13)) >> 14
     y_im = (x[1] * (1 << 14) - product_im + (1 << 13)) >> 14
-    return sat12(y_re), sat12(y_im)
+    return y_re, y_im
 
 
-def cancel(symbol, w0, w1):
+def rounded(symbol, w0, w1):
     x0 = (symbol[0], symbol[1])
     x1 = (symbol[2], symbol[3])
-    y0 = cancel_part(x0, w0, x1)
-    y1 = cancel_part(x1, w1, x0)
-    return y0 + y1
+    return rounded_part(x0, w0, x1) + rounded_part(x1, w1, x0)
+
+
+def cancel(symbol, w0, w1):
+    return tuple(sat12(value) for value in rounded(symbol, w0, w1))
+
+
+def clipped(symbol, w0, w1):
+    """True when saturation replaces at least one of the symbol's four parts."""
+    return any(clipped12(value) for value in rounded(symbol, w0, w1))
 
 
 # Correlator
@@ -195,6 +207,7 @@
         self.solves = 0
         self.skips = 0
         self.abandoned = 0
+        self.saturated = 0
         self.pass_running = False
         self.log = []
 
@@ -216,6 +229,7 @@
                 self.solves = 0
                 self.skips = 0
                 self.abandoned = 0
+                self.saturated = 0
         elif address >= ADDR_PILOT:
             # A pilot write cancels the pass, the solve and the pending coefficients
             index = (address - ADDR_PILOT) >> 2
@@ -237,6 +251,7 @@
             ADDR_ABANDONED: self.abandoned,
             ADDR_W0: pack_coefficient(self.w0),
             ADDR_W1: pack_coefficient(self.w1),
+            ADDR_SATURATED: self.saturated,
         }
         if address >= ADDR_PILOT:
             index = (address - ADDR_PILOT) >> 2
@@ -245,7 +260,7 @@
 
     def registers(self):
         return [self.read(address) for address in
-                (ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK)]
+                (ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK, ADDR_SATURATED)]
 
     # Stream
 
@@ -326,6 +341,8 @@
         for k in range(len(chips) // factor):
             symbol = despread(chips[k * factor:(k + 1) * factor], factor, code)
             symbols.append(cancel(symbol, self.w0, self.w1))
+            if clipped(symbol, self.w0, self.w1):
+                self.saturated = min(self.saturated + 1, 0xFFFF)
         header_symbols = HEADER_CHIPS // factor
         per_beat = 2 if (lanes == 2 and factor == 1) else 1
         output = []
@@ -465,6 +482,27 @@
     check("canceller, rounding below half", cancel((0, 0, 8193, 0), (1, 0), (0, 0))[0], -1)
     check("canceller, rounding at half", cancel((0, 0, 8192, 0), (1, 0), (0, 0))[0], 0)
 
+    # Check the clip flag at both ends of the range
+    check("clip flag, w 0, x 2047 and -2048", clipped((2047, -2048, 0, 0), (0, 0), (0, 0)), False)
+    check("clip flag, w 0, x 2048", clipped((2048, 0, 0, 0), (0, 0), (0, 0)), True)
+    check("clip flag, rounds to 2047", clipped((2047, 0, -2047, 0), (4, 0), (0, 0)), False)
+    check("clip flag, rounds to 2048", clipped((2047, 0, -2048, 0), (4, 0), (0, 0)), True)
+    check("clip flag, rounds to -2048", clipped((-2048, 0, -2048, 0), (-4, 0), (0, 0)), False)
+    check("clip flag, rounds to -2049", clipped((-2048, 0, 1, 0), (8193, 0), (0, 0)), True)
+
+    # Step the count to 65,534 and on by beats of two clipped symbols
+    xpic = XpicModel(lanes=2)
+    xpic.ctrl = 1
+    xpic.pending = ((-32768, -32768), (0, 0))
+    xpic.saturated = 0xFFFC
+    lane = (511 & 0x3FF) | ((511 & 0x3FF) << 20) | ((-512 & 0x3FF) << 30)
+    xpic.run([(lane | (lane << 40), 1, 0, 0)], [], [])
+    check("count from 65,532 by two", xpic.saturated, 0xFFFE)
+    xpic.run([(lane | (lane << 40), 1, 0, 0)], [], [])
+    check("count from 65,534 by two", xpic.saturated, 0xFFFF)
+    xpic.write(ADDR_CLEAR, 1)
+    check("count after CLEAR", xpic.read(ADDR_SATURATED), 0)
+
     if failures:
         print("SELF-TEST FAIL: %d mismatches" % failures)
         return 1
