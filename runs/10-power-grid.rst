Power grid
==========

The requirements place the grid on Metal5, TopMetal1 and TopMetal2. Up to
commit ``c347b0e`` the core grid had Metal1 rails, TopMetal1 and TopMetal2,
with Metal5 only over the SRAMs, and its widths and pitches were close to the
installed flow's own grid rather than derived. Commit ``bbcaabf`` adds Metal5
straps over the logic, and the block specification (section Power grid)
derives every layer's width and pitch from the workload's peak current
density, the block's share of the 3% drop, the kit's current limits and the
Metal5 tracks that the straps take.

Cause and fix
-------------

Metal5 runs in the same direction as the Metal1 rails, so a Metal5 strap can
feed only the rail under it. Each pair of 1.2 um straps sits on a VSS rail and
the VDD rail one row above, every 60.48 um (16 rows). The first try joined
strap and rail with the grid generator's usual via array along the whole
overlap. That leaves bars on Metal2, Metal3 and Metal4 the length of the core,
which no vertical wire can cross, so the connection uses single cuts every
4.8 um instead (``-split_cuts``). The second try had 1.6 um straps, and the
router reported 8,474 markers, all of them::

   violation type: Minimum Cut
   bbox = (32.0650, 230.4850) - (32.2550, 230.6750) on Layer Via4

The kit asks for two cuts in any via to a Metal5 wire wider than 1.4 um, so the
straps were narrowed to 1.2 um, which still takes one row of TopVia1 cuts at
each TopMetal1 crossing. That layout routed with no marker.

Before and after
----------------

The change was judged at global route before detailed routing, against the
run with the same placement and routing rules but no Metal5 over the logic.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc-base`` (``c347b0e``)
     - ``rc-spacing`` (``c00cf95``)
     - ``rc-layout`` (``bbcaabf``)
   * - Metal5 straps over the logic
     - no
     - no
     - yes
   * - Metal5 capacity at global route
     - 431,948
     - 431,948
     - 410,230
   * - Metal5 usage at global route
     - 12.6%
     - 13.0%
     - 12.9%
   * - global-route overflow
     - 0
     - 1 track
     - 0
   * - global-route setup, slow corner
     - +1.297 ns
     - +1.316 ns
     - +1.340 ns
   * - router markers
     - 0
     - 0
     - 0
   * - setup, slow corner, flow extraction
     - +1.137 ns
     - +1.079 ns
     - +1.053 ns
   * - hold, fast corner
     - +0.085 ns
     - +0.086 ns
     - +0.077 ns
   * - workload power
     - 21.09 mW
     -
     - 20.93 mW
   * - static drop, worst rail
     - 1.079 mV (0.090%)
     -
     - 1.031 mV (0.086%)
   * - mean drop on VDD
     - 0.186 mV
     -
     - 0.155 mV
   * - largest Metal1 segment current
     - 0.091 mA
     -
     - 0.055 mA

The power and drop figures come from ``signoff run --only power,ir`` on each
layout, and the currents from the sign-off's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``. The largest current through any via stack was
0.044 mA before and after, a ninth of one cut's limit, and a TopMetal1
segment at most 0.107 mA before and 0.068 mA after. The drop is small because the block draws only 17 mA, and
neither the drop nor the current density binds the grid (block specification,
section Power grid).

Not checked
-----------

The sign-off does not judge current density, and the project writes no check
of it. The figures above were read from the drop analysis's current files with a
short scratch script that is not part of the project. The kit's density rules for Metal5, TopMetal1 and TopMetal2 were not
run (the extra-rule DRC leaves density out), and no metal fill is drawn in
the block.
