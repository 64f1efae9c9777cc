Release 2.2
===========

The release run ``release22-9c65bbc`` is ``make lp-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``9c65bbc``, with an
empty build folder and an empty ``HOME``. Releases 1.0, 1.1, 2.0 and 2.1 ran
``make signoff``, ``make eco-signoff``, ``make l2-signoff`` and ``make
hold-signoff`` on clean clones of the same commit at the same time, each in
its own folder.

Make built release 2.2 from synthesis to GDS in 881 s. Its routed DEF equals
that of the recorded run ``lp7-f764f2d`` byte for byte (sha256
``bc3edeb6``), and release 2.0's routed DEF, built in the clones of releases
2.0 and 2.1, equals the released one (sha256 ``63fa2ffc``), so the changes to
the shared clock tree script and the make stamps leave the released layouts
as they were.

Memory
------

Five sign-off runs, their simulations and a run of the kit's extra DRC rules
shared the 47 GB of the machine, and the kernel stopped two sign-off runs for
want of memory, those of releases 2.2 and 1.1, while each built its
simulations::

   make[2]: *** [Makefile:319: signoff-run] Killed
   Out of memory: Killed process 8186 (python3) ... anon-rss:5067916kB

The extra DRC run on release 2.2 was stopped to free memory, and the two
sign-off runs were started again in their own clones, on the layouts that
those clones had built from empty, with the same commands
(``make lp-signoff-run SIGNOFF_FLAGS=--release`` and ``make
eco-signoff-run``). The release 2.2 run was started again beside the lock, so
that ``lock`` is judged. The other steps of each target ran on and are given
below as their first runs reported them.

Results
-------

The release 2.2 sign-off, started again beside the lock, passed every check
with ``--release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 2234 s
   PASS  mutants      2 of 2 items passed, 2451 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpic_l2_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of the release run against the record
   :header-rows: 1

   * - figure
     - ``release22-9c65bbc``
     - record (``lp7-f764f2d``)
   * - power at the workload
     - 24.387 mW
     - the same
   * - setup, slow corner, ``func`` and ``shift``
     - +0.242 ns, +4.439 ns
     - the same
   * - hold, fast corner
     - +0.071 ns
     - the same
   * - cells synthesized, placed; standard-cell area
     - 36,271, 42,884; 662,042 um2
     - the same
   * - IR drop
     - 0.063%
     - the same
   * - mutants, lines, branches
     - 97% and 100%, 100%, 100%, with the bench patch
     - 93% and 95%, 100%, 100%, before it

The release draw's one survivor is ``~seg_wr_valid`` stuck at 1 in the
segment read enable, release 1.0 logic that no input reaches (release 2.2
bench guide).

.. list-table:: The project's steps, as far as each had run when this record was written
   :header-rows: 1

   * - target
     - sign-off
     - steps
   * - ``make lp-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 checks, after the run that memory stopped
     - 15 of the other 16 steps passed (final, handoff, handoff faults,
       floorplan, floorplan fault, pins in 1,777 s with release 2.0's flow,
       pins fault, scan shift, four states, gate-level runs, RC correlation,
       port slack, lock-step, power budget); stage margins failed at global
       route, as listed open; stream power still running
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - 8 of 8 passed, 3,185 s
   * - ``make eco-signoff``
     - SIGNOFF PASS, 31 checks, after the run that memory stopped
     - the other 8 of 9 passed
   * - ``make l2-signoff``
     - SIGNOFF PASS, 29 checks
     - 10 of 10 passed
   * - ``make hold-signoff``
     - SIGNOFF PASS, 30 checks
     - final, timing, handoff, floorplan, floorplan fault, scan shift, four
       states and gate-level runs passed, the rest still running

The stream window had run on the recorded layout ``lp7-f764f2d`` in the
project's own build folder, which is the same layout byte for byte, and gave
29.916 mW. The stage margins fail at global route by 9 ps at one endpoint,
as in the recorded run, the open item of the pending list (record "Release 2.2 power
recovery", section Stage margins). ``make lp-signoff`` therefore ends with one
failed step.


Not run
-------

* The kit's extra DRC rules on release 2.2's layout: stopped after 57 minutes
  for memory, with three of their decks left, and not started again in the
  session. They ran clean on release 2.1 (record "Extra DRC rules").
* The runs of releases 1.0, 2.0 and 2.1 were not beside the lock, so their
  ``lock`` check was not applicable; ``signoff lock`` passes in the project.
