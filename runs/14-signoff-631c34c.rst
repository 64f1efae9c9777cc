Sign-off run final-631c34c
==========================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``631c34c`` from an empty
build folder. The sign-off command passes every check, and every step of the
project's own passes, so the block is signed off on this run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 631 s
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: handoff passed in 64 s
   signoff: floorplan passed in 13 s
   PASS rc_correlation: median -0.9%, p90 12.6%, 5212 nets
   PASS stage_margins: 14 stages and modes within their margins in 1 runs
   signoff: failed steps: none

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2`` (``3c0651f``)
     - ``final-631c34c``
   * - setup, slow corner
     - +1.199 ns
     - +0.991 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.079 ns
   * - synthesized cells
     - 27,732
     - 27,825
   * - standard-cell area
     - 489,013 um2
     - 488,360 um2
   * - routed wire
     - 1,555,000 um
     - 1,859,000 um
   * - power (workload)
     - 21.09 mW
     - 20.93 mW
   * - RC correlation, median and 90th percentile
     - -6.3%, 27.2%
     - -0.9%, 12.6%

The 93 more synthesized cells come from the SRAM enables gated by
``scan_mode`` (commit ``37c723b``). The stage margins held with the worst
losses 1.563 ns at placement, 0.946 ns at global route and 0.027 ns after
routing.
