Release 3.2
===========

The release run of release 3.2 is ``make access-signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit ``143c5ee`` beside the folder of locked limits,
with an empty build folder and an empty ``HOME`` (run ``release32-143c5ee``).
It builds release 3.0 to its grid stage, release 3.1's whole layout and then
release 3.2's ECO on it. Beside it, ``make wideb-signoff
SIGNOFF_FLAGS=--release`` ran on a second clean clone of the same commit (run
``wideb32-143c5ee``), and ``.ci/run`` on a third (run ``ci-143c5ee``).

Commit ``143c5ee`` holds the flow, patches, configuration and checks of the
recorded run ``access-fa98f79`` and its figures in ``runs/signoff.csv``. Its
later commits change only documents.

Release 3.2
-----------

The sign-off gave SIGNOFF PASS with ``--release``, 31 checks passed, ``lock``,
the goals and the record among them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 182 s
   PASS  bench        16 of 16 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 549 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_wide_b_eco: 31 passed; not applicable: rebuilt, levels, faults

The run rebuilt release 3.1's routed DEF as released (sha256 ``6767f1c1``)
and release 3.2's routed DEF equal to that of the recorded run
``access-fa98f79`` (sha256 ``d3aa61fc``), so every figure of the record
"Release 3.2 core access ECO" holds for the release. All 13 project steps of
``checks/signoff.sh access`` passed. The flow to GDS, release 3.1's layout
included, took 1,687 s, the sign-off command 580 s and the whole run 2,609 s.

Releases on the same commit
---------------------------

``wideb32-143c5ee`` rebuilt release 3.1's routed DEF as released (sha256
``6767f1c1``) and gave SIGNOFF PASS with ``--release`` and 30 checks, the
record of ``wideb3-6806e06`` included, and all 28 of its project steps
passed, in 3,307 s. The two release runs shared the machine.

``make eco-final`` rebuilt release 1.1's routed DEF as released (sha256
``7c8250cc``) after the functional ECO stage learnt to keep spare cells and
to touch only changed logic where a release asks for it. No other release's
flow or settings changed.

``ci-143c5ee`` passed 29 of 29 steps in 580 s, release 3.2's lock, design
check and bench among them.
