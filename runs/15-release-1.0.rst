Release 1.0
===========

The release run ``release-31275fd`` is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``31275fd``, with an
empty build folder, so the flow rebuilt everything from synthesis. The
sign-off command refuses ``--record`` together with ``--release``, because a
release compares its figures with the record, so the record stays that of run
``final-631c34c`` on the same code, and the release run's ``record`` check
compares against it.

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  lvs          11 of 11 items passed, 632 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: handoff passed in 64 s
   signoff: floorplan passed in 14 s
   signoff: scan_shift passed in 2 s
   signoff: four_state passed in 1 s
   signoff: rc_correlation passed in 119 s
   signoff: stage_margins passed in 19 s
   8 passed, 0 failed

The figures equal those of ``final-631c34c``: setup +0.991 ns at the slow
corner, hold +0.079 ns at the fast corner, 27,825 synthesized cells,
488,358 um2 of standard cells at a utilization of 53.8%, a die of
1,638.72 x 1,092.42 um (1,790,170 um2), 20.9 mW at the workload and a static
drop of 0.076% (0.91 mV). The extra DRC rules, which the release leaves out, were run on the
same layout in run ``extra-drc-final`` with no marker.
