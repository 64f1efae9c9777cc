Release 2.3
===========

The release run of release 2.3 is ``make fast-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``c906955``, with an
empty build folder and an empty ``HOME`` (run ``release23-c906955``). It ran
beside ``make lp-signoff`` on another clean clone of the same commit (run
``lp-c906955``) and a third clone that rebuilt the released layouts of
releases 1.0, 1.1, 2.0 and 2.1 (``make final eco-final hold-layout``).

Release 2.3
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 29 checks passed, the goals
and the record among them::

   PASS  slack        30 of 30 items passed, 134 s
   PASS  power        4 of 4 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its routed DEF equals that of the recorded run ``fast2-9860cfb`` byte for
byte (sha256 ``c0343eb9``). The figures are those of that run: setup +0.578 ns
at 7.407 ns, hold +0.082 ns, 29.793 mW at the workload. The mutant draw caught
29 of 30 and 20 of 20 in control logic; lane 1's digit survivor of the
recorded runs is caught by the bench patch, and only release 2.2's
``~seg_wr_valid`` survives. Lines and branches are covered in full.

The clone stood apart from the folder of locked limits, so ``lock`` was not
applicable there. A clone of ``c906955`` beside that folder ran ``signoff run
signoff/xpic_l2_fast.toml --only lock``: PASS, 3 of 3 items, and ``signoff
lock`` passes in the project.

.. list-table:: Project steps of ``release23-c906955``
   :header-rows: 1

   * - steps
     - result
   * - final, sign-off command, hand-off and its planted faults, floorplan and
       its planted faults, pins against release 2.0 and the moved pin, scan
       shift, four-state run, gate-level runs, RC correlation, stage margins,
       port slack, lock-step check and its planted fault, power budget
     - 17 passed, in 2,417 s with the stream power below
   * - stream-window power
     - failed at first, because the disk filled while it ran (``close for
       final.odb failed``); started again in the same clone with
       ``make fast-power-stream``, it passed: 36.720 mW from 93,843 to
       301,324 ns

Release 2.2 on the same commit
------------------------------

``make lp-signoff`` rebuilt release 2.2's routed DEF as released (sha256
``bc3edeb6``) and gave SIGNOFF PASS with 29 checks (24.387 mW, setup
+0.242 ns, mutants 28 of 30 and 20 of 20). Its stage-margin step failed on the
open item of release 2.2 (one endpoint over 1.40 ns at global route), as
``tb/pending`` lists. The steps that CI no longer runs for release 2.2 (the
placed layout's floorplan check, its equivalence proof and the early
sign-off) and the stream-window power failed at first for the same full disk
(``patch: write error``) and were started again in the same clone, one at a
time: the floorplan check passed, the equivalence proof of the placed netlist
passed, the early sign-off passed with 3 checks, and the stream-window power
passed with 29.916 mW, as in release 2.2's record. The disk had been filled by
scratch simulations of the mutant trials, which were then deleted.

Released layouts
----------------

.. list-table:: Routed DEFs rebuilt on ``c906955``
   :header-rows: 1

   * - release
     - DEF
     - sha256
     - reference
   * - 1.0
     - ``build/xpic/eco/xpic.def``
     - ``515f040c``
     - the same file built on the release commit ``31275fd``
   * - 1.1
     - ``build/xpic_eco/change/xpic.def``
     - ``7c8250cc``
     - the same file built on the release commit ``abcbf93``
   * - 2.0
     - ``build/xpic_l2/eco/xpic.def``
     - ``63fa2ffc``
     - record "Release 2.0"
   * - 2.1
     - ``build/xpic_l2_metal/metal/xpic.def``
     - ``57e30038``
     - record "Release 2.1"
   * - 2.2
     - ``build/xpic_l2_lp/eco/xpic.def``
     - ``bc3edeb6``
     - record "Release 2.2"

The records of releases 1.0 and 1.1 give no hash, so their DEFs were built on
their own release commits in clean clones and compared.

CI
--

``.ci/run`` on a clean clone of ``ab80105``, which holds the bench patch and
this record, with an empty ``HOME``: 24 of 24 steps in 681 s, with release
2.3's bench, mutants, coverage, lock-step check and early flow, and release
2.2's lock and bench alone. A run on ``290de73`` had taken 626 s, and one on
``65256d2`` 914 s on a machine busy with a sign-off.
