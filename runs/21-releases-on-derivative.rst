Releases 1.0 and 1.1 beside the derivative
==========================================

The derivative changes files that the released flow reads as well: the stage
settings (a variant's file is read after the released one), the floorplan's
pin order (lanes in halves, which at one lane gives the released order), the
global placement (lane stripes, where the settings give them), the scan
stitching (spare buffers kept), the routed ECO stage (looped nets, where the
settings ask), the floorplan check and the equivalence driver. Each change
leaves the one-lane flow as it was, so both releases were rebuilt from empty
build folders and signed off again, with their record checks.

``signoff-f15fbd9`` and ``eco-f15fbd9`` ran ``make signoff`` and then ``make
eco-signoff`` in a clean clone of ``f15fbd9`` with ``HOME`` unset. Every
check passed but ``lvs`` in both, where Magic stopped at once::

   ERROR lvs          5 of 6 items passed, 416 s
           error run: magic exited with -11: Switching to BOX tool.; see .../lvs/extract.log
   SIGNOFF FAIL xpic (not signed off): 29 passed; failed: lvs

Magic crashes at start whenever ``HOME`` is not set (a one-line script gives
exit 139 with ``HOME`` unset and 0 with an empty ``HOME``). ``signoff run
--only lvs`` with ``HOME`` set then passed on both layouts, 11 of 11 items.
The derivative's runs all had ``HOME`` set.

``signoff-46f884d`` and ``eco-46f884d`` ran the same two targets in another
clean clone of ``46f884d``, the commit of the derivative's recorded run, with
``HOME`` set to an empty folder::

   PASS  lvs          11 of 11 items passed, 771 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

and for release 1.1::

   PASS  frozen       7 of 7 items passed, 409 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults

All 8 project steps of 1.0 and all 9 of 1.1 passed. The figures equal the
releases' records: setup +0.991 ns and +0.884 ns at the slow corner, hold
+0.079 ns at the fast corner for both, 27,825 and 27,859 cells synthesized,
20.9 mW and 21.1 mW at the workload.
