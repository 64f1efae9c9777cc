Two-lane derivative on its own outline
======================================

Run ``l2-f15fbd9`` is the derivative's second full pass, on the outline that
the first pass fixed (3,611 sites by 306 rows, die 1,789.92 x 1,194.48 um),
and with the spare ties' nets named apart from their cells. ``make l2-final``
built it at commit ``f15fbd9``, and ``make l2-signoff-run
SIGNOFF_FLAGS=--record`` ran the whole sign-off on it, in a clone of the same
commit with a copy of the build folder. It gave SIGNOFF PASS with 29 checks::

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        30 of 30 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1006 s
   PASS  routing      6 of 6 items passed, 1014 s
   PASS  ir           2 of 2 items passed, 1021 s
   PASS  lvs          11 of 11 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1217 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own steps ran on the same layout in the main build folder, with
a copy of the same database: ``l2-check-floorplan-final``, ``l2-scan-shift``,
``l2-four-state`` (RTL, synthesis and layout), ``l2-handoff``,
``l2-rc-correlation`` and ``l2-stage-margins`` all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, ``l2-pass1-b8a6fe0``
     - ``l2-f15fbd9``
   * - core
     - 1,748.16 x 1,164.24 um
     - 1,733.28 x 1,156.68 um
   * - standard cells, utilization
     - 672,121 um², 53.1%
     - 675,369 um², 54.1%
   * - setup, slow corner (``func``, ``shift``)
     - +0.355 ns
     - +0.331 ns, +2.886 ns
   * - hold, fast corner
     - +0.056 ns
     - +0.083 ns
   * - global route: setup, hold buffers, overflow
     - +0.794 ns, 33, 0
     - +0.856 ns, 62, 0
   * - detailed route: time, router violations, Metal1 loops
     - 418 s, 0, 1
     - 311 s, 0, 3
   * - clock skew, latency
     - 0.146 ns
     - 0.182 ns, 1.527 ns
   * - power at the workload, IR drop
     - not run
     - 30.5 mW, 0.83 mV (0.069%)
   * - RC correlation (median, 90th percentile)
     - not run
     - -5.0%, 14.3% over 7,487 nets
   * - farthest logic cell from a spare group
     - 147.0 um (placed)
     - 148.1 um
   * - sign-off
     - FAIL, 9 checks
     - PASS, 29 checks

The stage margins of release 1.0 held on this run, at both modes. The largest
losses against the sign-off's extraction were 1.70 ns at detailed placement
(margin 2.1), 0.81 ns after the clock tree (1.0), 1.32 ns at global route
(1.4, in ``shift``) and 0.034 ns once routed (0.1). The global-route loss
comes closest to its margin, at ``u_estimator/w1[6]``.

The RC correlation splits as in release 1.0: nets beside a crowded track read
low (-18.7% at 5 to 25% crowding) and the seven nets in macro channels high
(+23.4%), while the 7,357 nets of the logic band read -5.1%.

Four mutants of the draw survived, the same four in both runs: ``seg_ren``
and bit 7 of the phase table's write data in the averager, ``access_take`` in
the logic of ``pa_wdata``, and ``|product[12:0]`` inverted in lane 1's
``out_clipped``. The last is new at two lanes. The bench guide of the
derivative gives what was done about each.

Bench additions and looped nets
-------------------------------

Run ``l2-5fcee50`` is the whole sign-off on the same layout with the
derivative's bench patch (``derivative/tb.patch``), which aims ``guards`` at a
solve cancelled by a disabled start of frame in its last cycle and
``fullscale`` at every rounding edge in both lanes. It gave SIGNOFF PASS with
29 checks and the same figures. The lane 1 clip-flag mutant was caught, and
the four survivors (``seg_ren``, the phase table's bit 7, ``core_up`` in the
request toggles, ``pa_wdata``) are argued in the derivative's bench guide.
``!kill`` stuck at 1 was not in the draw, and it was shown to fail ``guards``
on a copy of the RTL with the mutant written in by hand.

The router's wiring check found three Metal1 loops in ``l2-f15fbd9``, on nets
``_01866_``, ``_11878_`` and ``_12211_``: at each, the detailed router reached
the driving cell's output pin at two points, so the pin's own metal closes a
ring of redundant wire. None is an open or a short, and DRC and LVS passed
with them. The routed ECO stage now routes such nets again with their vias
kept inside the Metal1 pins, where the derivative's settings ask for it
(commit ``46f884d``), as release 1.1's ECO did for 1.0's loops::

   eco: 3 looped nets: _01866_, _11878_, _12211_
   eco: pass 1, 3 looped nets routed again
   eco: 0 DRC markers, 0 wiring faults, 0 antenna nets

The settings are part of every stage's inputs, so make rebuilt the derivative
from the floorplan on. Every stage repeated its figures exactly (the same
spare choices, +0.856 ns at global route, +0.269 ns and three loops after
detailed routing), and the loops' routes moved no slack. The runs before it
(``l2-f15fbd9``, ``l2-5fcee50``) gave the same timing with the loops in
place.

Run ``l2-46f884d`` is ``make l2-signoff-run SIGNOFF_FLAGS=--record`` on
commit ``46f884d``, the whole sign-off of that layout, with SIGNOFF PASS on 29
checks. ``runs/signoff.csv`` keeps its figures under ``xpic_l2``. The
project's own steps on the same layout all passed. The stage margins held
again, with the routed stages' loss up from 0.034 ns to 0.084 ns at one
endpoint (margin 0.1 ns), since the reference now carries the three new
routes.

.. list-table:: Figures of ``l2-46f884d``
   :header-rows: 1

   * - figure
     - ``l2-46f884d``
   * - setup, slow corner (``func``, ``shift``)
     - +0.331 ns, +2.886 ns
   * - hold, fast corner (``func``, ``shift``)
     - +0.083 ns, +0.083 ns
   * - cells
     - 38,802 synthesized, 44,820 placed with 1,056 spare cells
   * - standard cells, utilization
     - 675,369 um², of which spares 21,715 um², 54.1%
   * - spare groups
     - 88 (83 on ``clk``, 5 on ``apb_pclk``), farthest logic cell 148.1 um
   * - scan chains
     - 591 or 592 flops on ``clk`` in chains 0 to 6, 198 on ``apb_pclk``,
       shift simulation passes
   * - each lane's registers inside its stripe
     - 98.7%
   * - power at the workload, IR drop
     - 30.5 mW, 0.83 mV (0.069%)
   * - DRC markers, LVS, wire loops
     - 0, 11 of 11, 0
   * - RC correlation (median, 90th percentile)
     - -5.0%, 14.4% over 7,486 nets

Run ``l2signoff-6051e7d`` is ``make l2-signoff`` on a clean clone of commit
``6051e7d`` with an empty build folder. Make rebuilt the derivative from the
patched copy on, and its routed DEF equals that of ``l2-46f884d`` byte for
byte. The sign-off compared its figures with the record::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: failed steps: none
   8 passed, 0 failed

The whole target took 39 minutes.

What was not checked on these runs: the kit's extra DRC rules and density
rules, and metal fill.
