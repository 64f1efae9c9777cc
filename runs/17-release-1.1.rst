Release 1.1
===========

The release run ``release11-abcbf93`` is ``make eco-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``abcbf93`` with an
empty build folder. Make rebuilt the 1.0 layout from release 1.0's sources,
then the patched copy, its synthesis, the change list and the ECO stage, and
the ECO's DEF came out equal to that of the recorded run ``eco-5e929c5``
(dates aside). The record check compares against the figures of that run.

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: handoff passed in 59 s
   signoff: floorplan passed in 13 s
   signoff: scan_shift passed in 3 s
   signoff: four_state passed in 2 s
   signoff: rc_correlation passed in 108 s
   signoff: stage_margins passed in 6 s
   signoff: bench_two_lanes passed in 17 s
   9 passed, 0 failed

Release 1.0 on the same commit, run ``signoff-abcbf93``: ``make signoff`` on
another clean clone of ``abcbf93``, with an empty build folder. The changes
since release 1.0 outside ``eco/`` are in the make files and drivers (the
ECO's targets, and variables that let a target take another layout), and the
1.0 record check still passes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   8 passed, 0 failed

The mutant draw moves with the build folder's path, and the clean clone's
draw differed from that of ``eco-5e929c5`` in one survivor. ``!kill`` stuck
at 1 in the estimator's ``solve_done`` took the place of ``core_up`` in the
request toggles. It changes only a solve cancelled in its last cycle, which no
run aims at (release 1.1 bench guide).

The figures equal those of ``eco-5e929c5`` and of ``final-631c34c``
respectively: setup +0.884 ns and +0.991 ns at the slow corner, hold +0.079 ns
at the fast corner for both, 21.1 mW and 20.9 mW at the workload. The
extra DRC rules were not run by these runs. They were run later on the ECO
layout, with no marker (record "Extra DRC rules", run ``extra-drc-eco``).
