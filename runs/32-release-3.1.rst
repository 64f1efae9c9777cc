Release 3.1
===========

The release run of release 3.1 is ``make wideb-signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit ``f2ffb82`` beside the folder of locked limits,
with an empty build folder and an empty ``HOME`` (run ``release31-f2ffb82``).
Beside it, ``make wide-signoff`` ran on a second clean clone of the same
commit (run ``wide31-f2ffb82``), and a third clean clone rebuilt the released
layouts of releases 1.0 to 2.3 (run ``defs31-f2ffb82``). At most two
sign-offs ran side by side. The first clone of ``wide31-f2ffb82`` was stopped
by hand during its first step and was started again from a new clean clone.

Commit ``f2ffb82`` holds the flow, settings and checks of the recorded run
``wideb3-6806e06`` and the floorplan check's reading of sourced settings. Its
later commits change only documents.

Release 3.1
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 30 checks passed, ``lock``,
the goals and the record among them::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_wide_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF equals that of the recorded run ``wideb3-6806e06`` byte for
byte (sha256 ``6767f1c1``), so every figure of the record "Release 3.1
predictable stages" holds for the release: setup +0.573 ns, hold +0.073 ns,
29.891 mW at the workload against the goal of at most 32.16 mW. The flow to
GDS took 2,046 s of the run.

All 28 project steps of ``checks/signoff.sh wideb`` passed, in 5,012 s: the
netlist and grid stage against release 3.0's, the hand-off views and their
planted faults, the abstract against release 3.0's (whose views the step
built, in 1,079 s) and its planted fault, the floorplan and scan check and
its faults, the pin table and its fault, scan shift, four-state, gate-level
runs, the RC correlation and its groups with their fault, the stage margins
(release 2.0's, held at every stage), port slack, power budget and
stream-window power (36.91 mW), release 3.0's lock-step and held-term checks
with their faults, and the early flow.

Releases on the same commit
---------------------------

``wide31-f2ffb82`` rebuilt release 3.0's routed DEF as released (sha256
``0e60fc67``) and gave SIGNOFF PASS with 30 checks, ``lock`` included. 22 of
its 23 project steps passed, release 3.0's early flow among them, which CI
no longer runs. The stage-margin step failed on release 3.0's open item with
the losses of its record (2.309, 1.169 and 1.463 ns), so the stage timing's
new reading of the settings changed nothing for release 3.0. The run took
3,021 s.

``defs31-f2ffb82`` (``make final eco-final hold-layout lp-final
fast-final``, 1,951 s) rebuilt every released routed DEF byte for byte:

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
   * - 2.3
     - ``build/xpic_l2_fast/eco/xpic.def``
     - ``c0343eb9``

CI
--

``.ci/run`` on a clean clone of commit ``41d8418`` (the flow and checks of
``f2ffb82`` with documents after it) with an empty ``HOME`` passed 28 of 28
steps in 674 s, release 3.1's lock and design check and early flow among
them, and release 3.0's bench, mutants, coverage, lock-step and held-term
checks.

