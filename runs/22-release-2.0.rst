Release 2.0
===========

The release run ``release2-1bf22d5`` is ``make l2-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``1bf22d5``, beside the
lock, with an empty build folder and an empty ``HOME``. Make copied the
released sources, applied the patches of ``eco/`` and ``derivative/``, and
built the derivative from synthesis to GDS. The routed DEF came out equal to
that of the recorded run ``l2-46f884d`` byte for byte (sha256 ``63fa2ffc``),
and so did the spare cell list. The locked limits now hold the die-area goal,
which the ``goals`` check judged with the others.

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 807 s
   PASS  lvs          11 of 11 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: handoff passed in 126 s
   signoff: handoff_faults passed in 154 s
   signoff: floorplan passed in 41 s
   signoff: scan_shift passed in 4 s
   signoff: four_state passed in 3 s
   signoff: rc_correlation passed in 235 s
   signoff: stage_margins passed in 26 s
   signoff: port_slack passed in 78 s
   10 passed, 0 failed

The whole target took 45 min 46 s: 890 s to the GDS, 1,189 s for the sign-off
run and the rest for the project's own steps. Release 1.0's sign-off ran on
another clean clone at the same time, so the machine was shared.

.. list-table:: Figures of the release run against the record and the README
   :header-rows: 1

   * - figure
     - ``release2-1bf22d5``
     - record (``l2-46f884d``)
   * - setup, slow corner, ``func`` and ``shift``
     - +0.331 ns, +2.886 ns
     - +0.331 ns, +2.886 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.083 ns
   * - cells synthesized, placed
     - 38,802, 44,820
     - 38,802, 44,820
   * - standard-cell area, utilization
     - 675,369 um², 54.1%
     - 675,369 um², 54.1%
   * - die
     - 1,789.92 x 1,194.48 um (2,138,024 um²)
     - the same
   * - power, IR drop
     - 30.5 mW, 0.83 mV (0.069%)
     - 30.5 mW, 0.83 mV (0.069%)
   * - DRC, LVS
     - 0 markers, 11 of 11
     - the same
   * - RC correlation
     - median -5.0%, 90th percentile 14.4% (7,486 nets)
     - the same
   * - spare reach
     - 148.1 um
     - 148.1 um
   * - mutants, lines, branches
     - 90% and 95%, 100%, 100%
     - not recorded for ``l2-46f884d``; 90% and 95% in ``l2signoff-6051e7d``

All 19 recorded figures in ``runs/signoff.csv`` equal the run's own within
their rounding, and every figure of the README's release 2.0 column matches.
The four survivors of the mutant draw are those that the derivative's bench
guide argues (``seg_ren``, phase-table bit 7, ``core_up`` in the request
toggles and ``pa_wdata``).

Releases 1.0 and 1.1 on the same commit
---------------------------------------

``make signoff`` on another clean clone of ``1bf22d5`` (run
``signoff-1bf22d5``) took 24 min 55 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: failed steps: none
   8 passed, 0 failed

``make eco-signoff`` on a third clean clone of ``1bf22d5`` (run
``eco-1bf22d5``) rebuilt the 1.0 layout, then the ECO, and took 24 min 42 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 334 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: failed steps: none
   9 passed, 0 failed

Their figures equal those of the records: setup +0.991 ns and +0.884 ns, hold
+0.079 ns, 488,358 um² and 490,351 um² of standard cells, 20.9 mW and 21.1 mW.
The changes since release 1.1 that reach them are in the hand-off make file
(the planted view faults now go to each run's folder) and the port timing
check, whose default is unchanged.

CI
--

``.ci/run`` on a clean clone of ``be18669``, the commit that marks the
release, with an empty ``HOME`` passed 15 of 15 steps in 9 min 38 s.

Not run
-------

The release run leaves out the kit's extra DRC rules, as each release of over
10,000 cells does. They were run once on the same layout, with no marker
(record "Extra DRC rules", run ``extra-drc-l2``). The density rules were not
run, and the block has no metal fill, as for releases 1.0 and 1.1. The
sign-off does not judge current density. The metal-only trial is not part of
the release run. It ran after it in the same clone on the release layout (run
``trial-1bf22d5``), with frozen 10 of 10 and 3 nets rerouted (record
"Metal-only change trial").
