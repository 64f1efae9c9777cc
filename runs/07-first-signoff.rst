First whole sign-off run
========================

The first whole run of the sign-off command (run ``signoff-0``) judged the
one-lane layout of run ``final-l1-c`` (commit ``52ce77b``), while the
testbench was being moved to one lane in the working tree. It took 31 minutes,
most of it in the kit's extra DRC rules on one core.

::

   SIGNOFF FAIL xpic (not signed off): 23 passed; failed: bench, coverage,
   mutants, gatesim, electrical, goals, record
   fail port_buffers: 146 ports meet logic with no buffer or pad between:
   apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4]
   and 141 more
   PASS  slack  30 of 30   PASS  drc  3 of 3   PASS  lvs  11 of 11
   PASS  routing  6 of 6   PASS  ir  2 of 2    PASS  crossings  8 of 8

Diagnosis and fixes:

- bench, coverage, mutants and gatesim failed because the bench did not
  build in the middle of its edit; goals failed because the bench's figures
  were missing. The bench at one lane landed next (commit ``d253f41``), and a
  run of lock, design, bench, mutants and coverage then passed: coverage 3 of
  3, mutants 2 of 2 with six survivors.
- electrical: no port had a buffer of its own. The flow now buffers every
  port after scan stitching (commit ``a2b4f12``, 236 buffers).
- record: ``runs/signoff.csv`` did not exist yet; the next whole run records
  it.

Figures of this run: setup slack +0.541 ns (slow), hold +0.104 ns (fast),
clock skew 0.111 ns, port skew 0.054 ns, power 20.6 mW, static IR drop
0.065% (0.78 mV) fed at the 19 TopMetal2 supply pins, 0 router and DRC
violations, cell area 483,855 um2 at 45.4% on the first outline.
