Sign-off run 2
==============

``make signoff SIGNOFF_FLAGS=--record`` on commit ``3c0651f``: the bench no
longer judges the combiner port during its scan shift, and two more mutants
are caught. The layout is the same as in ``signoff-1`` (no RTL or flow input
changed), so the flow redid only the picture.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  macros       11 of 11 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        30 of 30 items passed, 151 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 255 s
   PASS  sdc          23 of 23 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 398 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  power        4 of 4 items passed, 438 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  rtl          7 of 7 items passed, 621 s
   PASS  lvs          11 of 11 items passed, 710 s
   PASS  drc          3 of 3 items passed, 753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after:

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-1``
     - ``signoff-2``
   * - verdict
     - FAIL, 28 passed
     - PASS, 29 passed
   * - gatesim
     - 23 of 24 (``apb_map`` on the final netlist)
     - 24 of 24
   * - mutants caught, all and control
     - 90%, 85%
     - 90%, 95%

Figures: setup +1.199 ns, hold +0.084 ns, power 21.1 mW, static IR drop
0.090%, clock skew 0.091 ns, port skew 0.045 ns, 0 DRC and router violations,
cell area 489,013 um2, macro area 409,498 um2, utilization 53.9%.

The project's own checks on the same layout all pass (equivalence of the ECO
netlist, floorplan and scan targets, scan shift, four-state reset, stage
margins) except the RC correlation: median -6.3%, 90th percentile 27.2% of
4,053 nets, against 20% (record "RC correlation"). The block is therefore not
signed off.
