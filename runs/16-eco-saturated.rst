Release 1.1 functional ECO
==========================

Release 1.1 adds the ``SATURATED`` count by a functional ECO on the routed
1.0 database (``build/xpic/eco/xpic.odb``, the layout of release 1.0). The RTL,
model, case and bench changes are the patches in ``eco/``, which make applies
to a copy in ``build/xpic_eco/src/``. ``make eco-layout`` applies the change
to a copy of the 1.0 layout in one stage, and ``make eco-signoff`` runs the
ECO configuration ``signoff/xpic_eco.toml`` with the project's own steps on
the result. The configuration includes the limits of release 1.0, and its
frozen table keeps the ports, pins, pin order, outline, placement and clock
tree of 1.0, except the ECO's own cells, its new flops and the gates it swept.

Size before the change
----------------------

The patched RTL was synthesized with the release's script and settings
(``make eco-synth``) and compared with the netlist of the routed 1.0 layout by
``flow/eco_netlist.py`` (``make eco-changes``, 62 s, 2.0 GB). The script
simulates both netlists on the same 262,144 random patterns, with every
register output, SRAM output and input port a free input, and takes a
register pin as changed where its function differs. For each changed pin it
copies the pin's fan-in cone from the patched netlist, down to registers,
ports and any net of the layout with the same function. From
``build/xpic_eco/change_list/changes.rpt``::

   new flops: 17
   endpoints changed: 63
   endpoints of new flops: 34
   cells copied from the patched netlist: 283
   new nets: 283
   layout nets reused: 67

The 63 changed register pins are all in the APB register file: the 32 bits of
``hold_wdata``, the 9 of ``hold_word``, ``hold_write``, ``hold_pilot``,
``access_active``, ``access_sent``, ``apb_pready``, ``apb_pslverr`` (the new
decode of 0x02C) and bits 15 to 0 of ``core_rdata`` (the read path). The 17
new flops are the 16 bits of the count and the lane's flag. The patched
synthesis has 27,859 cells against 27,825, and 3,373 flops against 3,356.

Two approaches failed first. A structural comparison of the patched synthesis
with the 1.0 synthesis found 2,779 changed pins, because the flat synthesis
restructures logic far from the change. Simulation on 65,536 uniform patterns
missed some of ``hold_wdata`` and ``access_sent``, whose difference needs word
11 of the APB address and four more conditions at once. The script now gives
every bus a value below 64 in a quarter of the patterns and one near its top
in an eighth, and uses four times the patterns. The simulation only chooses
what to copy; the equivalence proofs below prove the result.

The ECO stage
-------------

``flow/functional_eco.tcl`` reads the 1.0 layout and the change list, and in
one run of 221 s (1.0 GB):

- makes the 17 flops as scan flops under their register names, and the copied
  cells with the prefix ``eco_``, with a tie cell for each constant;
- moves the 63 changed register pins to the new logic, and sweeps the 216
  gates and buffers that then drive nothing;
- places every new cell at the middle of the cells it connects to and
  legalizes it into free sites with every start cell locked;
- hangs each new flop on its clock tree: every leaf near the new flops
  already clocks 8 registers, so three new leaf buffers (``eco_clock_buffer_0``
  to ``2``) hang from nets that feed leaves, and the new flops see the clock at
  the leaves' depth; the scan enable pins join tree nets with room or one new
  buffer;
- stitches each new flop into the nearest chain of its clock after a flop
  near it, at most three to a chain, and writes its own chain report;
- repairs setup and hold on placement estimates with the start cells held,
  at the slow corner for setup and the fast one for hold, on the functional
  constraints with the scan controls free, as every stage of the flow does,
  so that the shift paths are held to hold too (nothing needed repair; the
  sign-off then times both modes at both corners), drops the wires of every
  net whose pins changed,
  routes them with the long nets' double spacing where they are over 100 um,
  and routes again the nets whose wire closes a loop;
- checks placement, routing, wiring, antennas and DRC, and stops on any fault.

From ``build/xpic_eco/change/summary.rpt``::

   before: setup slow WNS 0.915 ns, hold fast WNS 0.080 ns (router's extraction)
   after: setup slow WNS 0.802 ns, TNS 0.000 ns, hold fast WNS 0.080 ns, TNS 0.000 ns (router's extraction)
   new flops: 17, copied cells: 283, ties: 17, new clock leaf buffers: 3
   register pins moved: 97, gates swept: 216, hold buffers: 0
   cells added: 333, removed: 216, resized: 0, moved: 0
   nets rerouted: 480, nets routed: 408
   new flops per chain: 0 3 3 3 3 3 2 0
   DRC markers: 0 before, 0 after
   wiring faults: 5 before (5 loops: _03407_, _07972_, _08594_, _20002_, _21119_), 0 after
   longest scan chain: 456 flops, 453 before
   looped nets routed without double spacing: 1 _03407_

The 97 moved pins are the 63 changed ones and the 34 data and reset pins of
the new flops; their clock pins go to the tree.

Metal1 loops
------------

The router's wiring check lists five loops in the 1.0 layout (nets
``_07972_``, ``_08594_``, ``_20002_``, ``_21119_`` and ``_03407_``), made by the
detailed router in the route_detail stage and carried unchanged through
finish and eco. At each, the router reaches the driving cell's output pin at
two points, so the pin's own Metal1 closes a short ring of redundant wire. A
rerun of route_detail without the antenna step built the same five rings, and
so does a plain reroute of ``_07972_`` and ``_08594_``, into a
``sg13g2_nand2b_1`` output. The ECO stage routes every looped net again with
its vias kept inside the Metal1 pins, which cleared all but ``_03407_`` (and
two nets that the ECO's own routes had looped). ``_03407_`` loops where its
double spacing tapers into a flip-flop's Q pin, so it lost that rule and was
routed the usual way, which cleared it. The loop nets count among the nets
rerouted.

Failures on the way
-------------------

- The first layout took every net of the scan enable tree as a place for a new
  scan enable pin, inverted ones included, since repair carries that tree
  through inverters. The lane's flag flop sat on an inverted net, so in
  functional mode it took its scan input. The sign-off's ``equiv`` and ``rtl``
  both failed on ``g_lane[0].u_lane.out_clipped``, and the scan shift
  simulation of the ECO netlist read 536 wrong bits on chain 1. The tree
  search now keeps only nets of the root's polarity.
- The frozen check's netlist reader refused a new buffer and its output net
  of the same name; new nets now carry the suffix ``_out``.
- The first recorded run, ``eco-cd6b8b0``, passed every check, with the three
  new leaf buffers hung from the nearest net with room. One of them hung from
  a leaf, so eight counter flops saw the clock 0.28 ns after the mean, and the
  clock skew over all registers rose from 0.119 ns to 0.336 ns. New leaf
  buffers now hang from nets that feed leaves, and the new flops arrive within
  the 1.0 spread (5.80 to 5.88 ns against 5.79 to 5.91 ns on the stage's
  extraction).
- A trial without double spacing on the ECO's long nets gave setup +0.448 ns
  on the stage's extraction against +0.805 ns with it, so the rule stays.

Sign-off run eco-5e929c5
------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` on commit ``5e929c5``, on the
1.0 layout built from commit ``4469419`` (the 1.0 sources are unchanged
since). The sign-off command passes every check of the ECO configuration,
and every step of the project's own passes::

   PASS  frozen       7 of 7 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  drc          3 of 3 items passed, 796 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS xpic_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS rc_correlation: median -1.8%, p90 13.4%, 5389 nets
   stage_margins: build/xpic_eco: change       func  worst loss 0.050 ns at m_axis_tdata[8], 7084 endpoints compared, margin 0.10 ns, 0 over
   signoff: bench_two_lanes passed in 20 s
   9 passed, 0 failed

The frozen check's own figures: 333 cells added, 216 removed, none resized
or moved, and 2,854 nets whose wires changed. The stage rerouted 480 nets
itself; the rest are neighbours whose wires the detailed router moved to clear
the spacing of the new routes (its first iteration showed 7,875 violations,
and the last none). The APB address and write-data inputs lost up to 1.17 ns
of setup slack, and 4.58 ns is left at the slow corner (integration notes,
section Release 1.1).

.. list-table:: ECO figures and their bounds
   :header-rows: 1

   * - figure
     - bound
     - ``eco-5e929c5``
   * - cells added (copied logic, 17 flops, ties, tree buffers)
     - at most 350
     - 333
   * - cells removed (gates swept)
     - at most 216
     - 216
   * - cells resized, moved
     - 0
     - 0, 0
   * - nets rerouted (frozen check's count)
     - at most 3,000
     - 2,854
   * - new flops per scan chain
     - at most 3
     - 0, 3, 3, 3, 3, 3, 2, 0
   * - equivalence with the patched RTL and its synthesis
     - proved
     - ``equiv``, ``rtl`` and the project's proof pass
   * - run time of the ECO stage
     -
     - 221 s

Four mutants of the sign-off's draw on the patched RTL survived, all in 1.0
logic: ``seg_ren``, a reset bit of the phase table, ``core_up`` in the
request toggles and ``pa_wdata``. The release 1.1 bench guide argues each of
them equivalent. The draw moves with the build folder's path, so another
folder can draw other mutants (record "Release 1.1").

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, ``final-631c34c``
     - 1.1, ``eco-5e929c5``
   * - setup, slow corner
     - +0.991 ns
     - +0.884 ns
   * - hold, fast corner
     - +0.079 ns
     - +0.079 ns
   * - shift, setup and hold
     - +4.180 ns, +0.104 ns
     - +4.148 ns, +0.104 ns
   * - clock skew over the registers
     - 0.119 ns
     - 0.122 ns
   * - cells placed (without fill)
     - 31,463
     - 31,580 (333 added, 216 removed, 0 resized, 0 moved)
   * - flip-flops
     - 3,356
     - 3,373
   * - scan chains (``clk``, ``apb_pclk``)
     - 452 or 453 flops, 188
     - 452 to 456 flops, 188
   * - standard-cell area, utilization
     - 488,358 um2, 53.8%
     - 490,351 um2, 53.9%
   * - routed wire, vias
     - 1,858,848 um, 297,016
     - 1,904,567 um, 307,520
   * - nets rerouted
     -
     - 2,854 (480 by the stage)
   * - DRC markers, LVS
     - 0, 11 of 11
     - 0, 11 of 11
   * - wire loops (router's wiring check)
     - 5
     - 0
   * - power at the workload, static drop
     - 20.9 mW, 0.076%
     - 21.1 mW, 0.076%
   * - RC correlation, median and 90th percentile
     - -0.9%, 12.6% (5,212 nets)
     - -1.8%, 13.4% (5,389 nets)
   * - run time
     - 
     - change list 62 s, ECO stage 221 s, sign-off command 810 s

What was not checked: the ECO layout's extra DRC rules and density rules,
and the two-lane variant of the patched
RTL, which was simulated by ``make eco-bench CHIP_LANES=2`` but neither
synthesized into the ECO nor laid out. The frozen check compares against the
1.0 DEF that make rebuilt, which equals the released one because the 1.0
flow repeats exactly (a clean clone gave the same change list, byte for byte).

Correction: an earlier form of this record said that the extra DRC rules had
not been run on 1.0's layout either. They had: the record "Extra DRC rules"
ran them on ``final-631c34c`` with no marker. The same record now gives their
run on the ECO layout.
