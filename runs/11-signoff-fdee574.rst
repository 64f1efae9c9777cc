Sign-off run final-fdee574
==========================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``fdee574``, the first whole
run with the layout changes of the RC correlation and the Metal5 straps, from
an empty build folder in a separate work tree. The sign-off command failed one
check, and every other step passed.

::

   FAIL  gatesim      23 of 24 items passed, 364 s
           fail final/test=apb_map: fails from seed2, ones: BENCH FAIL: pilot word
           after scan shift: register fcc reads 51109064, expected 5ca89064
   SIGNOFF FAIL xpic (not signed off): 27 passed; failed: gatesim
   signoff: handoff passed in 73 s
   signoff: rc_correlation passed in 152 s
   signoff: stage_margins passed in 24 s

The ``lock`` check read N/A in this work tree, which has no copy of the
locked files beside it. The run in the project's own folder compares them.

Cause
-----

The ``apb_map`` run shifts the chains for 60 cycles with a pilot write on the
bus and then reads back all 512 pilot words. On the routed netlist, from the
seed-2 and all-ones start states, word 499 of ``u_pilot1`` came back with
other upper 16 bits. ``A_MEN`` was held low only while ``scan_en`` was high.
The bench set ``scan_en`` and ``scan_mode`` low together and asserted the
resets in the same instant, but the reset synchronizers take the pin at clock
edges, and the enable flip-flops take reset only at an edge. So the first
edges after shift ran on shifted enables, and with ``men`` and ``wen`` both
shifted to 1 the store wrote one word. Which flip-flops hold a 1 after 60
shift cycles depends on the stitched order, which the new placement changed,
so ``signoff-2`` had passed the same run by chance of order. The synthesized
netlist has no chains and passed.

Fix
---

Commit ``37c723b`` gates ``A_MEN`` with ``scan_mode`` instead of ``scan_en``,
so that no edge of a scan test reaches the stores, and the interface
specification now gives the order for leaving scan test: ``scan_en`` low,
both resets held for four edges of each clock, then ``scan_mode`` low. While
``scan_mode`` is high the reset pins act directly, so every flip-flop and
both synchronizers are in reset before ``scan_mode`` falls. Commit
``58f1fab`` makes the bench leave scan test in that order and keeps its
read-back unchanged. The case is row S5 of the design review.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2``
     - ``final-fdee574``
   * - setup, slow corner
     - +1.199 ns
     - +1.097 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.082 ns
   * - standard-cell area
     - 489,013 um2
     - 489,050 um2
   * - routed wire
     - 1,555,000 um
     - 1,834,000 um
   * - power (workload)
     - 21.09 mW
     - 20.98 mW
   * - static drop, worst rail
     - 0.090%
     - 0.078%
   * - RC correlation, median and 90th percentile
     - -6.3%, 27.2%
     - -0.4%, 12.5%
