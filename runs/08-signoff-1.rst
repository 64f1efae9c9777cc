Sign-off run 1
==============

``make signoff`` on commit ``989b9dc`` (RTL freeze): the flow from synthesis
to GDS, the whole sign-off run (``signoff-1``, 12 minutes, with the kit's
extra DRC rules left out as at a release), then the project's own checks.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  crossings    8 of 8 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        30 of 30 items passed, 143 s
   PASS  corners      12 of 12 items passed, 149 s
   PASS  macros       11 of 11 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 266 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 266 s
   PASS  sdc          23 of 23 items passed, 268 s
   FAIL  gatesim      23 of 24 items passed, 412 s
   PASS  power        4 of 4 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  rtl          7 of 7 items passed, 598 s
   PASS  lvs          11 of 11 items passed, 675 s
   PASS  drc          3 of 3 items passed, 734 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

The one failure:

::

   FAIL  gatesim      23 of 24 items passed
         fail final/test=apb_map: fails from seed1, seed2, seed3, ones:
         BENCH FAIL: m_axis data changed while m_axis_tvalid low: tuser 10
         tkeep 00 tdata 4d3de0fbc096, was tuser 00 tkeep 3f tdata 0a9ecdf5d139

The ``apb_map`` run raises ``scan_en`` for a while, with a pilot write on the
bus, to show that the SRAMs stay disabled during shift (review item R14). On
the RTL nothing shifts. On the final netlist the chains do shift, so the
combiner port changes while ``m_axis_tvalid`` is low, and the bench's port
checks, which hold only in functional use, report it. The design behaves as
specified; the bench must stop judging the ports while ``scan_en`` is high and
until both resets have followed. The interface specification now says so.

Figures: setup +1.199 ns (slow), hold +0.084 ns (fast), clock skew 0.091 ns,
clock latency 1.29 ns, clock slew at typical 63 ps, port skew 0.045 ns, power
21.1 mW, static IR drop 0.090% (1.08 mV), wire length 1.56 m, cell area
489,013 um2, utilization 53.9%, mutants 90% and 85% caught, lines and branches
100% covered.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the ECO netlist with the RTL
     - pass, register by register, scan_en held at 0
   * - floorplan and scan targets of the final layout
     - pass: 53.9%, outline 1.5001 : 1, macro rows, keep-outs, 241 pins on
       their sides, no signal above Metal5, eight chains covering 3,356 flops
   * - scan shift through every chain
     - pass, no SRAM enabled during shift
   * - four-state reset, RTL, synthesized and layout netlists
     - pass
   * - RC correlation
     - FAIL: median -6.3%, 90th percentile 27.2% of 4,053 nets
   * - stage margins
     - pass: worst losses 1.469, 1.384, 0.470, 0.512 and 0.512 ns against
       2.9, 3.3, 0.6, 1.0 and 1.0 ns
