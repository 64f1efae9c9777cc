Release 3.0
===========

The release run of release 3.0 is ``make wide-signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit ``ba08b9e``, with an empty build folder and an
empty ``HOME`` (run ``release30-ba08b9e``). The clone stood beside the folder
of locked limits, so the sign-off's ``lock`` check ran and passed. Beside it,
``make fast-signoff`` ran on a second clean clone of the same commit (run
``fast30-ba08b9e``). Once both had ended, a third clean clone rebuilt the
released layouts of releases 1.0 to 2.2 (run ``defs30-ba08b9e``) while
``.ci/run`` ran on a fourth. At most two sign-offs ran side by side.

Commit ``ba08b9e`` holds, beside the layout of ``wide4-65d0684``:

* the locked limits with the die-area goal (2,097,500 to 2,101,500 um2)
* the held-term checker in the bench patch, with ``make wide-held`` and
  ``make wide-held-fault`` as two more sign-off steps and CI steps (bench
  guide, section Held terms)
* the block specification's row on held terms, which names the checker

No change of this release moved the layout: the flow, its settings and the
RTL are those of ``wide4-65d0684``.

Release 3.0
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 30 checks passed, ``lock``,
the goals and the record among them::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  lvs          11 of 11 items passed, 573 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

The seven goals: throughput 1 chip per lane per cycle, latency 6 cycles (at
most 8), macro area 379,925 um2 (379,000 to 381,000), die area 2,099,553 um2
(2,097,500 to 2,101,500) and power 29.398 mW (at most 32.16).

Its routed DEF equals that of the recorded run ``wide4-65d0684`` byte for
byte (sha256 ``0e60fc67``), so its figures are those of that run:

.. list-table:: ``release30-ba08b9e`` beside ``wide4-65d0684``
   :header-rows: 1

   * - figure
     - ``wide4-65d0684``
     - ``release30-ba08b9e``
   * - routed DEF, sha256
     - ``0e60fc67``
     - ``0e60fc67``
   * - setup ``func``, hold (fast corner)
     - +0.570, +0.086 ns
     - +0.570, +0.086 ns
   * - power at the workload, over the stream window
     - 29.398, 36.44 mW
     - 29.398, 36.44 mW
   * - cells synthesized
     - 37,603
     - 37,603
   * - die, macro area
     - 2,099,553, 379,925 um2
     - 2,099,553, 379,925 um2
   * - mutants, lines, branches
     - 30/30 and 20/20, 100%, 100%
     - 30/30 and 20/20, 100%, 100%
   * - sign-off checks
     - 29 passed (``lock`` not applicable)
     - 30 passed with ``--release``
   * - bench check time
     - about 200 s
     - 336 s, beside another sign-off

.. list-table:: Project steps of ``release30-ba08b9e``
   :header-rows: 1

   * - steps
     - result
   * - final (840 s), sign-off command (578 s), hand-off and its planted
       faults, floorplan and its planted faults, pins against
       ``wide/pins.csv`` and the moved pin, scan shift, four-state runs,
       gate-level runs, RC correlation (median -4.2%, 90th percentile
       14.2%), port slack, lock-step check against release 2.3 (23 of 23
       runs agree) and its planted faults (both caught), held-term check and
       its planted faults, power budget, stream-window power (36.44 mW)
     - 19 passed
   * - stage margins
     - failed on the open item ``stage_margins_l2_wide`` of ``tb/pending``:
       one endpoint over 2.1 ns at placement, 30 over 1.0 ns after the clock
       tree and one over 1.4 ns at global route, the figures of
       ``wide4-65d0684``

The whole target took 2,159 s. No step was stopped by disk or memory.

Hand-off views
--------------

``make wide-handoff`` (step ``handoff``) wrote 11 files into
``build/xpic_l2_wide/handoff/``, listed with size and sha256 in
``manifest.csv``, and checked each against the routed layout:

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result
   * - ``xpic.v``, ``xpic_pg.v``
     - netlist against the routed DEF, and eqcheck of the netlist against
       the ECO stage's
     - 43,540 instances, 43,150 nets with 150,536 pins, none differ; every
       instance on VDD and VSS; equivalence passed
   * - ``xpic.lef``
     - pins, pin access and size against the DEF
     - 337 of 337 ports equal; 335 edge pins reached from the edge; 1,774.560
       x 1,183.140 um
   * - ``xpic_slow.spef``, ``xpic_fast.spef``
     - every loaded net has wires
     - passed at both corners
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - pins, arcs, agreement with the routed timing, port budgets
     - every port path has its arc; input setup and hold of 173 paths and
       clock-to-output of 154 within 5 ps of the routed timing (largest
       +2.0 ps); every budget margin >= 0 in both modes
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - read by the timing tool with the netlist
     - passed
   * - ``xpic_spares.csv``
     - written from the layout
     - 1,248 cells in 104 groups, none used
   * - ``xpic.gds``
     - held to the database by the sign-off's ``drc`` and ``lvs``
     - passed

The planted faults (``make wide-handoff-faults``) were each caught by their
check: a moved pin (pins), a covered supply pin (pin access), a missing setup
arc (arcs), a slow output (agreement late), a missing net (spef slow) and two
swapped nets (nets).

Held terms
----------

``make wide-held`` ran the twelve bench runs with the held-term checker bound
into the averager: every run passed, and it watched 92,965 takes of term 1 and
92,914 of term 3. No read was lost to a write, so the specification's one
exception was never reached. ``make wide-held-fault`` planted a write moved
into the held cycle (``write_in_hold``) and a read lost in a pass that
completes (``write_at_read``); the checker failed each in all twelve runs. The
bench's own checks pass all twelve runs with ``write_in_hold``, so only the
checker sees that fault. No bench run tripped the checker on the unchanged
RTL, so the specification's claim stands for the bench's stimulus. The counts
come from ``make wide-held`` on commit ``2434bd7`` in the project's build
folder, and the release run's step gave the same pass.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on release 3.0's layout, with a scratch
copy of ``signoff/xpic_l2_wide.toml`` that sets ``extra_rules = true`` and
``signoff run ... --only drc`` in a folder of its own (method of the record
"Extra DRC rules"), alone on the machine (run ``extra-drc-l2-wide``). The GDS
was that of ``wide4-65d0684`` (routed DEF ``0e60fc67``, GDS sha256
``62e1b5a3``)::

   PASS  drc          3 of 3 items passed, 1148 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules and found 0 markers, in 1,148 s with a peak of
2.9 GB.

Release 2.3 on the same commit
------------------------------

``make fast-signoff`` (``fast30-ba08b9e``) rebuilt release 2.3's routed DEF as
released (sha256 ``c0343eb9``) and gave SIGNOFF PASS with 29 checks
(``lock`` not applicable, as the clone stood apart from the locked limits);
all 21 of its project steps passed, in 1,964 s.

Released layouts
----------------

``make final eco-final hold-layout lp-final`` on a clean clone of
``ba08b9e`` (``defs30-ba08b9e``, 940 s) rebuilt every released routed DEF
byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - DEF
     - sha256
   * - 1.0
     - ``build/xpic/eco/xpic.def``
     - ``515f040c``
   * - 1.1
     - ``build/xpic_eco/change/xpic.def``
     - ``7c8250cc``
   * - 2.0
     - ``build/xpic_l2/eco/xpic.def``
     - ``63fa2ffc``
   * - 2.1
     - ``build/xpic_l2_metal/metal/xpic.def``
     - ``57e30038``
   * - 2.2
     - ``build/xpic_l2_lp/eco/xpic.def``
     - ``bc3edeb6``

CI
--

``.ci/run`` on a clean clone of ``ba08b9e`` with an empty ``HOME``, beside
``defs30-ba08b9e``: 27 of 27 steps in 483 s, the held-term check and its
planted faults among release 3.0's. The later commits change only documents.

Not run
-------

* The density rules and metal fill, on this or any release.
* A sequential equivalence proof of release 3.0 against release 2.3: the
  release proof ends undecided, since the two designs' macros cannot be
  paired (record "Release 3.0 three wide SRAMs", section Function check). The
  function is compared by the lock-step simulation alone.
* The SRAM's minimum cycle time, which the kit's Liberty does not give.
* The held-term checker in the sign-off's bench, its gate-level runs and its
  mutant draw: the sign-off's bench may not reach inside the design.
