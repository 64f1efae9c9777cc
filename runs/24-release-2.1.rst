Release 2.1
===========

The release run ``release21-8a8c994`` is ``make hold-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``8a8c994``, beside the
lock, with an empty build folder and an empty ``HOME``. Make built release
2.0 from synthesis to its routed DEF, which came out equal to the released one
(sha256 ``63fa2ffc``, checked by ``hold-start``), applied the change list, and
ran the sign-off and the project's own steps. The changed DEF equals that of
the recorded run ``hold-8a0f8cf`` byte for byte (sha256 ``57e30038``).

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS xpic_l2_metal: 31 passed; not applicable: rebuilt, levels, faults
   signoff: failed steps: none
   15 passed, 0 failed

The whole target took 3,080 s: 877 s to the changed layout and its views
(release 2.0's flow included), 1,436 s for the sign-off run and the rest for
the project's own steps. Releases 1.0, 1.1 and 2.0 ran on other clean clones
of the same commit at the same time, so the machine was shared.

.. list-table:: Figures of the release run against the record
   :header-rows: 1

   * - figure
     - ``release21-8a8c994``
     - record (``hold-8a0f8cf``)
   * - setup, slow corner, ``func`` and ``shift``
     - +0.331 ns, +2.796 ns
     - the same
   * - hold, fast corner
     - +0.083 ns
     - the same
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 46
     - the same
   * - power, IR drop
     - 30.5 mW, 0.069%
     - the same
   * - DRC, LVS
     - 0 markers, 11 of 11
     - the same
   * - RC correlation
     - median -5.1%, 90th percentile 14.6% (7,496 nets)
     - the same
   * - masks that differ
     - Metal1 to Metal5, Via1 to Via4
     - the same
   * - mutants, lines, branches
     - 93% and 95%, 100%, 100%
     - 90% and 95%, 100%, 100%

The mutant draw moves with the build folder's path. The release run's three
survivors (``seg_ren``, phase-table bit 7 and ``pa_wdata``) are among the
four of the recorded run, which the derivative's bench guide argues.

First attempt
-------------

The same target on commit ``a17d56a`` (run ``release21-a17d56a``) gave
SIGNOFF PASS with 31 checks, but failed 4 of its 15 own steps: the hand-off,
its planted faults and both mask steps stopped because release 2.0's GDS was
missing. ``hold-start`` built release 2.0 only to its routed DEF, and the
earlier runs had found the GDS left in the working build folder.

::

   RuntimeError: Unable to open file: .../build/xpic_l2//gds/xpic.gds (errno=2) in Layout.read
   signoff: failed steps: handoff handoff_faults masks masks_fault
   11 passed, 4 failed

``make hold-final`` now builds release 2.0's GDS first (``8a8c994``). The
four steps then passed in that clone, and the whole target passed on the new
commit as above.

Releases 1.0, 1.1 and 2.0 on the same commit
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - run
     - result
     - time
   * - ``make signoff``
     - ``signoff-8a8c994``
     - SIGNOFF PASS ``xpic``, 30 passed; 8 of 8 steps
     - 1,708 s
   * - ``make eco-signoff``
     - ``eco-8a8c994``
     - SIGNOFF PASS ``xpic_eco``, 31 passed, record included; 9 of 9 steps
     - 2,107 s
   * - ``make l2-signoff``
     - ``l2-8a8c994``
     - SIGNOFF PASS ``xpic_l2``, 30 passed, record included; 10 of 10 steps;
       routed DEF sha256 ``63fa2ffc``, as released
     - 2,659 s

The three also passed on commit ``a17d56a``, ``make l2-signoff`` with
``SIGNOFF_FLAGS=--release``. CI (``.ci/run``) on a clean clone of ``8a8c994``
with an empty ``HOME`` passed 16 of 16 steps in 9 min 30 s.

Not run
-------

The kit's extra DRC rules and density rules were not run on the release 2.1
layout, and it has no metal fill. The sign-off does not judge current
density.
