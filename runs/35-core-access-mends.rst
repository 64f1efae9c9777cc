Releases 2.4 and 1.2 core access ECO
====================================

Releases 2.4 and 1.2 mend the refusal of a core access set up just after a
core reset on the six-SRAM blocks, as release 3.2 does on release 3.1
(record "Release 3.2 core access ECO"). Each is a functional ECO on a
released routed database:

.. list-table::
   :header-rows: 1

   * - release
     - starts from
     - patches
     - configuration, locked limits
   * - 2.4, ``xpic_l2_fast_eco``
     - release 2.3, ``build/xpic_l2_fast/eco/xpic.odb`` (routed DEF sha256
       ``c0343eb9``, rebuilt by ``make fast-final`` in this clone)
     - release 2.3's, then ``eco/access24/``
     - ``signoff/xpic_l2_fast_eco.toml``, release 2.3's limits
   * - 1.2, ``xpic_eco_access``
     - release 1.1, ``build/xpic_eco/change/xpic.odb`` (routed DEF sha256
       ``7c8250cc``, rebuilt by ``make eco-layout`` in this clone)
     - release 1.1's, then ``eco/access12/``
     - ``signoff/xpic_eco_access.toml``, release 1.0's limits

Each frozen table keeps the released layout's ports, pins, pin order,
outline, placement and clock tree, except the ECO's cells, its two new flops
and the gates that it swept.

The mend
--------

The register files of releases 1.1 and 2.3 decode a core access as release
3.1's does, and refuse it while the synchronized copy of the core's held
reset is low. ``eco/access24/rtl.patch`` is release 3.2's patch at release
2.3's line numbers. ``eco/access12/rtl.patch`` makes the same change on
release 1.1's register file, which has no clock gates: the ``rst_n`` pin is
synchronized on ``apb_pclk`` (``u_core_pin_sync``), and a core access is
refused only while both copies are low.

The bench patches carry release 3.2's additions over to the benches of
releases 2.3 and 1.1 (bench guides, sections Core access after a core reset).
Release 1.1's bench had no measure of the clock periods, so its patch adds
release 3.0's. Each fails on the unmended RTL::

   release 2.3's RTL, bench of release 2.4:
   [895823.300 ns] 89 failures in run core_reset
   BENCH FAIL: SOLVES read after rst_n low 2 cycles, released 0.5 ns after an APB edge: done 1, pslverr 1, expected a normal completion

   release 1.1's RTL, bench of release 1.2:
   [910783.300 ns] 73 failures in run core_reset
   BENCH FAIL: PILOT write after power-up: done 1, pslverr 1, expected a normal completion

and the zero-wait check fails on a scratch copy of each RTL that adds one wait
state to configuration writes, which the released benches pass::

   BENCH FAIL: APB write to 004: 1 wait states, 0 allowed

Release 2.3's and release 1.1's APB logic leave their own reset at the same
edges as release 3.2's, and ``apb_reset`` passes on both unmended copies with
the same wait states.

Change lists
------------

``make access24-change-list`` and ``make access12-change-list`` compare the
patched synthesis with the netlist of the routed layout on 262,144 random
patterns:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.4
     - 1.2
   * - new flops
     - 2
     - 2
   * - endpoints changed, endpoints of new flops
     - 2, 4
     - 2, 4
   * - cells copied from the patched netlist
     - 5
     - 7
   * - layout nets reused
     - 5
     - 6
   * - run time, peak memory
     - 46 s, 2.7 GB
     - 32 s, 2.0 GB

In both, the changed endpoints are the D pins of ``apb_pready`` and
``apb_pslverr``, and the new flops are the pin synchronizer's.

The ECO stage
-------------

Both releases run release 3.2's stage, ``flow/functional_eco.tcl`` with
``FLOW_ECO_CHANGED_ONLY=1``. Release 1.1's layout already holds the cells and
nets of its own ECO under the prefix ``eco_``, and the change list of release
1.2 would add names such as ``eco_net_0`` a second time, so the stage now
takes its prefix from ``ACCESS_PREFIX`` (commit ``ad0237c``), which release 1.2
sets to ``eco2_``. Releases 1.1 and 3.2 keep ``eco_``, and ``make eco-layout``
and ``make access-layout`` rebuilt their routed DEFs as released (``7c8250cc``
and ``d3aa61fc``).

From each stage's ``summary.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.4
     - 1.2
   * - setup and hold before, router's extraction
     - +0.500, +0.080 ns
     - +0.802, +0.080 ns
   * - setup and hold after
     - +0.498, +0.075 ns
     - +0.802, +0.080 ns
   * - cells added: copied, flops, ties, clock leaf buffers
     - 11: 5, 2, 2, 2
     - 13: 7, 2, 2, 2
   * - gates swept
     - 4
     - 8
   * - nets routed, nets rerouted by the stage
     - 76, 23
     - 21, 28
   * - wire loops before and after
     - 3, 0
     - 0, 0
   * - run time, peak memory
     - 20 s, 1.2 GB
     - 10 s, 0.9 GB

The new flops join scan chain 7 (``apb_pclk``), which grows from 198 to 200
flops in release 2.4 and from 188 to 190 in release 1.2. Each hangs on a clock
leaf buffer of its own, which copies the master of the nearest leaf's driver:
a ``sg13g2_buf_4`` in release 2.4 and a ``sg13g2_buf_8`` in release 1.2, each
driving one flop. Repair added no buffer in either.

The eight gates swept in release 1.2 are all cells of release 1.1's ECO
(``eco_24665`` to ``eco_49063``), which drove the old refusal term alone.

Release 2.3 keeps three Metal1 wire loops at drivers' pins (``_26828_``,
``_28397_`` and ``_31092_``, release notes, Release 2.3). The stage routes
every looped net of its start layout again, as it did for release 1.1, and
release 2.4 has none. Its setup slack at sign-off is 0.004 ns below release
2.3's. The detailed router's repair moved the wires of neighbouring nets as
well, so the sign-off counts 611 nets rerouted in release 2.4 and 258 in
release 1.2, against 599 and 237 nets whose routes differ from the released
DEF. The goals of at most 700 and 300 rerouted nets come from these runs.

Sign-off
--------

Runs ``access24-19fdae3`` and ``access12-00897d4`` are ``make
access24-signoff`` and ``make access12-signoff``, each with
``SIGNOFF_FLAGS=--record``, on commits ``19fdae3`` and ``00897d4``, with
release 2.3's and 1.1's layouts rebuilt in this clone. Both sign-offs gave
SIGNOFF PASS with 30 checks and wrote their figures to ``runs/signoff.csv``::

   access24-19fdae3, 525 s:
   PASS  slack        30 of 30 items passed, 74 s
   PASS  frozen       7 of 7 items passed, 156 s
           note: placement: frozen.except allows 4 changes
   PASS  bench        16 of 16 items passed, 295 s
   PASS  lvs          11 of 11 items passed, 425 s
   PASS  drc          3 of 3 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS xpic_l2_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   access12-00897d4, 504 s:
   PASS  bench        16 of 16 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  slack        30 of 30 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 194 s
           note: placement: frozen.except allows 8 changes
   PASS  gatesim      24 of 24 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 384 s
   PASS  lvs          11 of 11 items passed, 462 s
   PASS  drc          3 of 3 items passed, 497 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS xpic_eco_access: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier record of release 1.2, ``access12-c744dbb``, ran the same layout
with a bench whose new monitor variables had no start value, which the
gate-level runs set at random. It gave the same SIGNOFF PASS and the same
figures, and 12 of its 13 project steps passed: the port slack step failed,
because ``doc/port_slack.py`` knew only the two-lane interface groups and
found no port for lane 1. Commit ``ab29b39`` gives it the lane count, and
commit ``00897d4`` the variables their start values.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3, ``fast2-9860cfb``
     - 2.4, ``access24-19fdae3``
     - 1.1, ``eco-5e929c5``
     - 1.2, ``access12-00897d4``
   * - setup, ``func``, slow
     - +0.578 ns
     - +0.574 ns
     - +0.884 ns
     - +0.884 ns
   * - hold, fast
     - +0.082 ns
     - +0.083 ns
     - +0.079 ns
     - +0.079 ns
   * - setup and hold, ``shift``
     - +2.629, +0.092 ns
     - +2.586, +0.092 ns
     - +4.148, +0.104 ns
     - +4.077, +0.104 ns
   * - power at the workload
     - 29.79 mW
     - 29.81 mW
     - 21.07 mW
     - 21.08 mW
   * - cells placed
     - 43,388
     - 43,395
     - 31,580
     - 31,585
   * - mutants, all and control
     - 93%, 100%
     - 97%, 100%
     - 90%, 95%
     - 90%, 95%
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - cells added, removed; nets rerouted
     -
     - 11, 4; 611
     -
     - 13, 8; 258

The mutant draws keep the survivors of the released benches. Release 2.4's
one survivor is ``~seg_wr_valid`` stuck at 1 in the averager's ``seg_ren``,
and release 1.2's four are those of release 1.1, which its bench guide
argues equivalent (record "Release 1.1 functional ECO").

All 13 project steps passed in each run (804 s in all for
``access24-19fdae3``, 662 s for ``access12-00897d4``). The steps checked the hand-off views and their planted
faults, the abstract against the released one (all pins and the
obstructions equal, no antenna figure changed), the floorplan and scan
chains, scan shift, four-state, the gate-level runs of ``gating``, ``edges``,
``core_reset``, ``apb_reset`` and ``apb_map``, the RC correlation, the ECO
stage's margin, port slack and the power budget:

.. list-table::
   :header-rows: 1

   * - step
     - 2.4
     - 1.2
   * - RC correlation, median and 90th percentile
     - -2.7%, 11.8% (7,004 nets)
     - -1.8%, 13.4% (5,390 nets)
   * - ECO stage's loss against its 0.1 ns margin, ``func`` and ``shift``
     - 0.024 and 0.058 ns
     - 0.027 and 0.027 ns
   * - APB inputs, worst setup port slack, before and after the ECO
     - 5.118 and 5.082 ns (``apb_paddr[8]``)
     - 4.581 and 4.559 ns (``apb_paddr``)

Every other interface group of release 2.4 moves by at most 0.025 ns against
release 2.3's table (integration notes, section Core access after a core
reset, releases 2.4 and 1.2).

The kit's extra DRC rules found no marker on either layout (runs
``extra-drc-access24`` and ``extra-drc-access12``, record "Extra DRC rules").

Not run or left open
--------------------

- Releases 1.0, 2.0, 2.1, 2.2 and 3.0 are not mended, and keep the fault and
  the bench's weaker checks (release notes, section Weaknesses of releases 1.0
  to 3.1).
- The bound on the ``apb_pclk`` period for core resets was not run in either
  bench, which drives ``apb_pclk`` at 20 ns only.
- The bench's check of every APB access still allows 40 wait states after the
  setup phase, two cycles more than the bound. The accesses after a core reset
  are held to the bound itself.
- Release 2.4's twelve bench runs take 159 s in the sign-off's simulator,
  over the 40 s that it asks for, as release 2.3's do.
- Density rules and metal fill were not run on either layout, as on every
  release.
