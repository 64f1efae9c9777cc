Two-lane derivative, first full pass
====================================

Run ``l2-pass1-b8a6fe0`` is the derivative's first pass from synthesis to GDS
and the hand-off views (``make l2-final``, commit ``b8a6fe0``), on the plan's
estimated outline of 3,642 sites by 308 rows (1,748.16 x 1,164.24 um), with
the lane stripes and 88 spare groups. The whole sign-off run followed on that
layout (``make l2-signoff-run``, in a clone of the same commit with a copy of
the build folder). Its measured cell area fixed the derivative's outline
(specification, section Two-lane derivative).

The derivative's sources are the patches of ``eco/`` and ``derivative/``
applied to a copy in ``build/xpic_l2/src/``. Its configuration
``signoff/xpic_l2.toml`` includes the locked ``signoff/xpic_l2.limits.toml``,
and its flow runs the released stage scripts with ``flow/settings_l2.tcl``,
lane stripes for global placement and a stage that places the spare cells.

Flow
----

Synthesis gave 38,802 cells, 4,163 of them flip-flops, and 544,723 um² of
standard cells. Every stage met setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - global placement
     - +0.274 ns
     -
     - ideal clocks, lane stripes as fences
   * - detailed placement
     - +0.460 ns
     -
     - 88 spare groups, 4,339 flops on 8 chains
   * - global route
     - +0.794 ns
     - +0.076 ns
     - 33 hold buffers, no overflow, tightest gcell at 77%
   * - detailed route
     - +0.263 ns
     - +0.062 ns
     - 418 s, 0 router violations, 1 Metal1 loop
   * - sign-off
     - +0.355 ns
     - +0.056 ns
     - 672,121 um² of cells, 53.1% of the core

The first placed timing, before a fix to the spare flops' scan enable, read
-5.599 ns: every spare flop took ``scan_en`` at the port, whose buffer then
drove 177 loads with a 7.9 ns slew. Each spare flop now takes the enable net
of the nearest functional flop, and placed timing read +0.460 ns.

The worst path at the end ran from the despreader's symbol register
``u_despreader/sym_x[56]`` to lane 1's product register ``p1_re[26]``, through
a 0.161 pF wire from the west side to lane 1's stripe, with the capture clock
0.18 ns earlier than the launch clock.

Sign-off
--------

The run failed, as the first pass was allowed to::

   ERROR rtl          0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../layout/final.v:173705: ERROR: Cannot add cell
           `\spare_0_tie_high_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 243 s
           fail slow_1p08V_125C: 263 of 44219 loaded nets have no or partial parasitics
           (unrouted or open?): spare_0_tie_high_0, spare_0_tie_low_0, ...
   PASS  slack        30 of 30 items passed, 270 s
   PASS  lvs          11 of 11 items passed, 700 s
   PASS  drc          3 of 3 items passed, 708 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xpic_l2 (not signed off): 21 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, record

Every failure but ``record`` had one cause. The spare-cell stage gave each tie
cell's net the cell's own name, and the netlist reader of ``rtl``,
``structure``, ``equiv``, ``crossings``, ``gatesim`` and ``power`` refuses a
cell and a net of one name, while the extraction mapped the 263 tie nets to
nothing. The nets are now named ``spare_N_low_K`` and ``spare_N_high_K`` apart
from their cells ``spare_N_tie_low_K`` (commit ``8c0d540``). The ``record``
check failed because ``runs/signoff.csv`` had no row for ``xpic_l2`` yet.

The project's own equivalence proof also failed on this layout's placed
netlist, with no answer (exit 2): the 176 spare flops have no partner in the
RTL, and 140 compare points rested on them. The proof of the derivative now
matches registers in settled mode (commit ``0444ff9``), where a spare flop
settles one tick after reset because its data input is tied. It then passed
in 21 s.

Outline
-------

The measured 672,121 um² of cells with the spares and 409,498 um² of SRAMs
give 3,611 sites by 306 rows (specification, section Two-lane derivative),
1.5% less core area than the estimate. The second pass runs on that outline.

Not run on this pass: the project's own checks after routing (scan shift,
four-state, RC correlation, stage margins), which run on the second pass.
