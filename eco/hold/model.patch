diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -107,7 +107,10 @@
 write clears the slot-valid mask and cancels the coefficients that the
 previous frame's solve left pending. A ``CTRL`` write that disables clears the
 coefficients for that frame, and one that enables makes that frame the first
-enabled one (mask cleared, slot 0).
+enabled one (mask cleared, slot 0). A frame whose ``CTRL`` has ``HOLD`` (bit 1)
+set keeps the coefficients in use at its start and drops the pending ones, so
+a solve that ended before a held start is never applied. A disabled frame
+clears the coefficients whatever ``HOLD`` says.
 
 The model stops with an error if a case comes within 40 beats of P with a
 second pair, lands between 1,948 and 2,448 beats after P, or places a change
@@ -176,6 +179,10 @@
      - 21,072
      - 21,072
      - 6 x 3,512
+   * - ``hold_l1``
+     - 34,132
+     - 34,132
+     - 8 x 3,512 and 3 x 2,012
 
 Interpretations
 ---------------
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -287,6 +287,8 @@
             line += "disabled, pairs %s" % record["pairs"]
         else:
             line += "slot %2d, pairs %s, %s" % (record["slot"], record["pairs"], record["outcome"])
+        if record["hold"]:
+            line += ", HOLD set"
         if "solution" in record:
             w0, w1 = record["solution"]
             line += ", w0 %s, w1 %s" % (format_complex(to_complex(w0)), format_complex(to_complex(w1)))
@@ -493,7 +495,39 @@
     return case
 
 
-CASES = [case_workload, case_spreading, case_carrier, case_guards, case_fullscale, case_cut, case_pass_pair]
+def case_hold(lanes=2):
+    case = Case(case_name("hold", lanes), case_seed(8, lanes), lanes=lanes)
+    case.setup = setup_writes()
+    beats = case.past_header(2488)
+    short = case.past_header(988)
+    enable = (model.ADDR_CTRL, 1)
+    enable_hold = (model.ADDR_CTRL, 3)
+
+    # Solve in two frames, the second taking the first solve
+    for _ in range(2):
+        case.frames.append(normal_frame(case, beats))
+
+    # Hold for three frames, the last without a pair, so that every solve is dropped
+    case.frames.append(normal_frame(case, beats, change=enable_hold))
+    case.frames.append(normal_frame(case, beats))
+    case.frames.append(Frame(short, variant=2, theta=case.random_theta()))
+
+    # Clear HOLD with nothing pending, then take the next solve
+    for number in range(2):
+        case.frames.append(normal_frame(case, beats, change=enable if number == 0 else None))
+
+    # Disable with HOLD set, enable with it still set, then clear it
+    theta = case.random_theta()
+    case.frames.append(Frame(short, variant=1, theta=theta, pairs=[case.good_pair(theta, case.header_beat(200))],
+                             change=(model.ADDR_CTRL, 2)))
+    case.frames.append(normal_frame(case, beats, change=enable_hold))
+    case.frames.append(normal_frame(case, beats))
+    case.frames.append(normal_frame(case, short, change=enable))
+    return case
+
+
+CASES = [case_workload, case_spreading, case_carrier, case_guards, case_fullscale, case_cut, case_pass_pair,
+         case_hold]
 
 
 def main():
diff -ruN a/model/xpic_model.py b/model/xpic_model.py
--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -217,7 +217,7 @@
         address &= 0xFFC
         data &= 0xFFFFFFFF
         if address == ADDR_CTRL:
-            self.ctrl = data & 1
+            self.ctrl = data & 3
         elif address == ADDR_CODE:
             self.code = data & 0xF
         elif address == ADDR_MIN_SLOTS:
@@ -308,11 +308,12 @@
         tuser = frame[0][1]
         variant = (tuser >> 1) & 3
         factor = spreading_factor(tuser >> 3)
-        enabled = bool(self.ctrl)
+        enabled = bool(self.ctrl & 1)
+        hold = bool(self.ctrl & 2)
         code = self.code
         min_slots = self.min_slots
         floor = self.floor
-        record = {"frame": number, "beats": len(frame), "enabled": enabled, "factor": factor}
+        record = {"frame": number, "beats": len(frame), "enabled": enabled, "hold": hold, "factor": factor}
 
         # Apply the start of frame
         if enabled:
@@ -321,9 +322,11 @@
                 self.slot = 0
             else:
                 self.slot = (self.slot + 1) % SLOTS
-            if self.pending is not None:
+
+            # Take the pending coefficients, or drop them at a held start
+            if self.pending is not None and not hold:
                 self.w0, self.w1 = self.pending
-                self.pending = None
+            self.pending = None
         else:
             self.w0 = (0, 0)
             self.w1 = (0, 0)
@@ -503,6 +506,22 @@
     xpic.write(ADDR_CLEAR, 1)
     check("count after CLEAR", xpic.read(ADDR_SATURATED), 0)
 
+    # Hold the coefficients over a start, then clear HOLD and disable
+    xpic = XpicModel(lanes=2)
+    xpic.write(ADDR_CTRL, 0xFFFFFFFF)
+    check("CTRL after writing ones", xpic.read(ADDR_CTRL), 3)
+    xpic.w0 = (4096, 0)
+    xpic.pending = ((8192, 0), (0, 0))
+    xpic.run([(0, 1, 0, 0)], [], [])
+    check("held start, W0 kept", xpic.w0, (4096, 0))
+    check("held start, pending dropped", xpic.pending, None)
+    xpic.write(ADDR_CTRL, 1)
+    xpic.run([(0, 1, 0, 0)], [], [])
+    check("start after the hold, W0 kept", xpic.w0, (4096, 0))
+    xpic.write(ADDR_CTRL, 2)
+    xpic.run([(0, 1, 0, 0)], [], [])
+    check("disabled start with HOLD set", xpic.w0, (0, 0))
+
     if failures:
         print("SELF-TEST FAIL: %d mismatches" % failures)
         return 1
