diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -28,7 +28,9 @@
    * - ``fullscale``
      - full-scale headers at both signs (segment sums of +65,536 and -65,536),
        four-chip sums of +2,048 and -2,048 under codes 1111 and 0000, and output
-       saturation in both directions
+       saturation in both directions. It is the only case whose ``SATURATED``
+       is not 0: 7,356 symbols, with each of the four parts clipped alone in
+       some of them
    * - ``cut``
      - a start of frame 160 beats into a header and a frame too short for its
        pass, which is abandoned and counted (no stalls)
@@ -50,7 +52,7 @@
        2,012 beats
    * - ``fullscale_l1``
      - ``fullscale`` at one lane, with the pairs of the full-scale frames
-       after beat 200
+       after beat 200, and 3,760 saturated symbols
    * - ``cut_l1``
      - ``cut`` at one lane, with a 320-beat frame cut five segments into its
        header and a 2,512-beat frame whose pass is abandoned
diff -ruN a/tests/cases/carrier/regs.hex b/tests/cases/carrier/regs.hex
--- a/tests/cases/carrier/regs.hex
+++ b/tests/cases/carrier/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 000000ef
+00000000
diff -ruN a/tests/cases/carrier_l1/regs.hex b/tests/cases/carrier_l1/regs.hex
--- a/tests/cases/carrier_l1/regs.hex
+++ b/tests/cases/carrier_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 000000ef
+00000000
diff -ruN a/tests/cases/cut/regs.hex b/tests/cases/cut/regs.hex
--- a/tests/cases/cut/regs.hex
+++ b/tests/cases/cut/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000001
 0000003d
+00000000
diff -ruN a/tests/cases/cut_l1/regs.hex b/tests/cases/cut_l1/regs.hex
--- a/tests/cases/cut_l1/regs.hex
+++ b/tests/cases/cut_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000001
 0000003d
+00000000
diff -ruN a/tests/cases/fullscale/regs.hex b/tests/cases/fullscale/regs.hex
--- a/tests/cases/fullscale/regs.hex
+++ b/tests/cases/fullscale/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00001cbc
diff -ruN a/tests/cases/fullscale_l1/regs.hex b/tests/cases/fullscale_l1/regs.hex
--- a/tests/cases/fullscale_l1/regs.hex
+++ b/tests/cases/fullscale_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00000eb0
diff -ruN a/tests/cases/guards/regs.hex b/tests/cases/guards/regs.hex
--- a/tests/cases/guards/regs.hex
+++ b/tests/cases/guards/regs.hex
@@ -4,3 +4,4 @@
 00000007
 00000000
 0000000f
+00000000
diff -ruN a/tests/cases/guards_l1/regs.hex b/tests/cases/guards_l1/regs.hex
--- a/tests/cases/guards_l1/regs.hex
+++ b/tests/cases/guards_l1/regs.hex
@@ -4,3 +4,4 @@
 00000007
 00000000
 0000000f
+00000000
diff -ruN a/tests/cases/pass_pair/regs.hex b/tests/cases/pass_pair/regs.hex
--- a/tests/cases/pass_pair/regs.hex
+++ b/tests/cases/pass_pair/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00000000
diff -ruN a/tests/cases/pass_pair_l1/regs.hex b/tests/cases/pass_pair_l1/regs.hex
--- a/tests/cases/pass_pair_l1/regs.hex
+++ b/tests/cases/pass_pair_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00000000
diff -ruN a/tests/cases/spreading/regs.hex b/tests/cases/spreading/regs.hex
--- a/tests/cases/spreading/regs.hex
+++ b/tests/cases/spreading/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00000000
diff -ruN a/tests/cases/spreading_l1/regs.hex b/tests/cases/spreading_l1/regs.hex
--- a/tests/cases/spreading_l1/regs.hex
+++ b/tests/cases/spreading_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 0000003f
+00000000
diff -ruN a/tests/cases/workload/regs.hex b/tests/cases/workload/regs.hex
--- a/tests/cases/workload/regs.hex
+++ b/tests/cases/workload/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 000000ff
+00000000
diff -ruN a/tests/cases/workload_l1/regs.hex b/tests/cases/workload_l1/regs.hex
--- a/tests/cases/workload_l1/regs.hex
+++ b/tests/cases/workload_l1/regs.hex
@@ -4,3 +4,4 @@
 00000000
 00000000
 000000ff
+00000000
