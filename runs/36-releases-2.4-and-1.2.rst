Releases 2.4 and 1.2
====================

The release run of release 2.4 is ``make access24-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``65b2d85`` (run
``release24-65b2d85``), and that of release 1.2 is ``make access12-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``fdb9ec8`` (run
``release12-fdb9ec8``). Each clone lies beside the folder of locked limits,
with an empty build folder and an empty ``HOME``, and builds the released
layout that its ECO starts from. Commit ``65b2d85`` holds the flow, patches,
configuration and checks of the recorded run ``access24-19fdae3`` and its
figures in ``runs/signoff.csv``. The later commits ``00897d4`` and
``fdb9ec8`` change only release 1.2's bench patch and documents, so they
leave release 2.4 as its release run built it.

Release 2.4
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 31 checks passed, ``lock``,
the goals and the record among them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 281 s
   PASS  bench        16 of 16 items passed, 544 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 655 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_fast_eco: 31 passed; not applicable: rebuilt, levels, faults

The run rebuilt release 2.3's routed DEF as released (sha256 ``c0343eb9``)
and release 2.4's equal to that of the recorded run ``access24-19fdae3``
(sha256 ``339e190f``), so every figure of the record "Releases 2.4 and 1.2
core access ECO" holds for the release. All 13 project steps of
``checks/signoff.sh access24`` passed in 1,371 s, release 2.3's layout
included.

In the same clone, ``make fast-signoff SIGNOFF_FLAGS=--release`` then gave
release 2.3 SIGNOFF PASS with 30 checks, the record of ``fast2-9860cfb``
included, and all 21 of its project steps passed, in 1,912 s.

Release 1.2
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 31 checks passed::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_eco_access: 31 passed; not applicable: rebuilt, levels, faults

The run rebuilt the routed DEFs of releases 1.0 and 1.1 as released (sha256
``515f040c`` and ``7c8250cc``) and release 1.2's equal to that of the
recorded run ``access12-00897d4`` (sha256 ``fa3a48a3``). All 13 project
steps of ``checks/signoff.sh access12`` passed in 1,183 s, the two released
layouts included.

In the same clone, ``make eco-signoff SIGNOFF_FLAGS=--release`` then gave
release 1.1 SIGNOFF PASS with 31 checks, the record of ``eco-5e929c5``
included, and all 9 of its project steps passed, in 601 s.

Release 3.2 and CI
------------------

Commit ``ad0237c`` gave the functional ECO stage a prefix of its own, which
release 3.2's flow reads, so ``make access-signoff SIGNOFF_FLAGS=--release``
ran on a third clean clone of ``fdb9ec8`` (run ``release32-fdb9ec8``). It
rebuilt release 3.1's routed DEF as released (sha256 ``6767f1c1``) and
release 3.2's equal to that of ``access-fa98f79`` (sha256 ``d3aa61fc``), and
gave SIGNOFF PASS with 31 checks, ``lock``, the goals and the record
included. All 13 project steps passed, in 3,270 s beside the CI run.

``.ci/run`` on a fourth clean clone of ``fdb9ec8`` with an empty ``HOME``
(run ``ci-fdb9ec8``) passed 31 of 31 steps in 810 s, the lock, design check
and bench of releases 2.4 and 1.2 among them.
