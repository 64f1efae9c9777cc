Release 3.2 core access ECO
===========================

Release 3.2 mends the refusal of a core access set up just after a core reset,
by a functional ECO on release 3.1's routed database
(``build/xpic_l2_wide_b/eco/xpic.odb``, routed DEF sha256 ``6767f1c1``, which
``make wideb-final`` rebuilt byte for byte in this clone). The RTL and bench
changes are the patches in ``eco/access/``, which make applies after release
3.0's patches to a copy in ``build/xpic_l2_wide_b_eco/src/``. The
configuration ``signoff/xpic_l2_wide_b_eco.toml`` includes release 3.1's
locked limits, and its frozen table keeps release 3.1's ports, pins, pin
order, outline, placement and clock tree, except the ECO's cells, its two new
flops and the three gates it swept.

The fault
---------

The APB register file refused a core access while its synchronized copy of
the core's held reset (``u_core_up_sync``) was low. That copy rises 2 to 3
``apb_pclk`` edges after the core's logic has left reset, so an access set up
as soon as ``s_axis_tready`` was high again ended with ``apb_pslverr``, a read
returned 0 and a ``PILOT`` write was lost. Every release carries the same
decode. The bench did not see it, because its accesses after a core reset
came 1 ns after the release, inside the held reset, and accepted either
outcome.

The mend synchronizes the ``rst_n`` pin on ``apb_pclk`` as well
(``u_core_pin_sync``), and refuses a core access only while both copies are
low. An access set up after the pin is seen high waits with ``apb_pready`` low
until the held reset is seen high, then runs as usual. The exact edges are in
the interface specification, section Resets.

The new bench steps (bench guide, ``core_reset``) fail on release 3.1's RTL
with the bench of release 3.2, at the first access after a short core reset::

   [900983.300 ns] 91 failures in run core_reset
   BENCH FAIL: SOLVES read after rst_n low 2 cycles, released 0.5 ns after an APB edge: done 1, pslverr 1, expected a normal completion

The zero-wait check of the configuration registers fails on a scratch copy of
the RTL that adds one wait state to a configuration write, which release
3.1's bench passes::

   BENCH FAIL: APB write to 004: 1 wait states, 0 allowed

Change list
-----------

``make access-change-list`` compares the patched synthesis with the netlist of
the routed release 3.1 layout on 262,144 random patterns (49 s, 2.7 GB). From
``build/xpic_l2_wide_b_eco/change_list/changes.rpt``::

   new flops: 2
   endpoints changed: 2
   endpoints of new flops: 4
   cells copied from the patched netlist: 8
   new nets: 8
   layout nets reused: 7

The changed endpoints are the D pins of ``apb_pready`` and ``apb_pslverr``,
and the two new flops are the pin synchronizer's.

The ECO stage
-------------

The stage is release 1.1's ``flow/functional_eco.tcl``. Three runs on the
working tree before commit ``06ac1ae`` shaped what release 3.2 asks of it:

.. list-table::
   :header-rows: 1

   * - run
     - what the stage did
     - cells added, removed
     - outcome
   * - ``access-trial1``
     - swept every gate that drove nothing, spare cells excepted
     - 37, 101
     - 98 of the swept gates were dead prefix gates of the estimator and
       averager in the released netlist, far from the change
   * - ``access-trial2``
     - kept the gates that drove nothing before the change
     - 37, 3
     - repair added 23 fanout and slew buffers, 21 of them on untouched nets
       across the die, seen on placement estimates
   * - ``access-trial3``
     - also held the nets that the change leaves alone during repair
     - 16, 3
     - kept: ``FLOW_ECO_CHANGED_ONLY=1`` in ``flow/access.mk``

The sweep skips spare cells in every release; release 1.1's layout has none,
and ``make eco-final`` rebuilt its routed DEF as released (``7c8250cc``).

From ``build/xpic_l2_wide_b_eco/change/summary.rpt`` (113 s, 1.4 GB)::

   before: setup slow WNS 0.506 ns, hold fast WNS 0.074 ns (router's extraction)
   after: setup slow WNS 0.506 ns, TNS 0.000 ns, hold fast WNS 0.074 ns, TNS 0.000 ns (router's extraction)
   new flops: 2, copied cells: 8, ties: 2, new clock leaf buffers: 2
   register pins moved: 6, gates swept: 3, hold buffers: 0
   cells added: 16, removed: 3, resized: 0, moved: 0
   nets rerouted: 24, nets routed: 82

Each new flop hangs on a leaf buffer of its own (``eco_clock_buffer_0`` and
``1``), because every ``apb_pclk`` leaf within 60 um already clocks 8
registers. A leaf buffer copies the master of the nearest leaf's driver, so
``eco_clock_buffer_1`` is a ``sg13g2_buf_16`` that drives one flop. Both new
flops join scan chain 7 (``apb_pclk``), which grows from 198 to 200 flops.
Repair added two fanout buffers, one on the held reset's synchronized copy,
which drives two more gates, and one on the scan-enable net that took a new
flop.

The new wires start the detailed route with 519 violations in the routed
layout, and the router's repair passes clear them by moving the wires of
neighbouring nets: 877 nets other than the new ones differ from release 3.1's
DEF. The global router's ``-allow_congestion`` was tried on the incremental
route, to stop it rerouting the nets around its two overfull gcell edges, and
changed nothing, so it was not kept. The ECO's goal of at most 1,000 rerouted
nets comes from these runs, not from the change list.

Sign-off
--------

Run ``access-fa98f79`` is ``make access-signoff SIGNOFF_FLAGS=--record`` on
commit ``fa98f79``, with release 3.1's layout rebuilt in this clone. The
sign-off gave SIGNOFF PASS with 30 checks in 697 s, and wrote release 3.2's
figures to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        30 of 30 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  rtl          6 of 6 items passed, 187 s
   PASS  frozen       7 of 7 items passed, 256 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  bench        16 of 16 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  lvs          11 of 11 items passed, 635 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS xpic_l2_wide_b_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1, ``wideb3-6806e06``
     - release 3.2, ``access-fa98f79``
   * - setup, ``func``, slow
     - +0.573 ns
     - +0.573 ns
   * - hold, fast
     - +0.073 ns
     - +0.073 ns
   * - setup and hold, ``shift``
     - +2.548, +0.073 ns
     - +2.483, +0.073 ns
   * - power at the workload
     - 29.891 mW
     - 29.913 mW
   * - cells placed
     - 44,074
     - 44,087
   * - mutants, lines, branches
     - 100%, 100%, 100%
     - 100%, 100%, 100%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 16, 3, 0, 0; 896

All 13 project steps of ``checks/signoff.sh access`` passed: the hand-off
views and their planted faults, the abstract against release 3.1's (size, all
337 pins and the obstructions equal, no antenna figure changed), the
floorplan and scan check, scan shift through all 8 chains, four-state, the
gate-level runs of ``gating``, ``edges``, ``core_reset``, ``apb_reset`` and
``apb_map`` on the final netlist, the RC correlation (median -2.7%, 90th
percentile 11.3%), the ECO stage's margin (0.028 ns in ``func`` and 0.038 ns
in ``shift`` against 0.1 ns), port slack and the power budget. The APB inputs
lose 1.154 ns of port slack against release 3.1 (integration notes, section
Core access after a core reset, release 3.2).

The kit's extra DRC rules found no marker on release 3.2's layout or on
release 3.1's (runs ``extra-drc-access`` and ``extra-drc-l2-wide-b``, record
"Extra DRC rules").

Not run or left open
--------------------

- Releases 1.0 to 3.1 are not mended, and keep the fault and the bench's
  weaker checks (release notes, section Weaknesses of releases 1.0 to 3.1).
- The bound on the ``apb_pclk`` period for core resets (integration notes,
  section Clocks) was derived from the RTL and checked in scratch simulations
  at slow ``apb_pclk``. The bench runs ``apb_pclk`` at 20 ns only.
- Density rules and metal fill were not run on the ECO layout, as on every
  release.
