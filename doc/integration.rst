XPIC integration notes
======================

These notes are for the chip team that places ``xpic`` in the terminal ASIC.
The block is one flat level, hardened in IHP SG13G2, with six SRAM macros
inside it. Everything seen at its ports is specified in the interface
specification (doc/interface.rst).

Hand-off views
--------------

``make handoff`` builds every view of the routed block into
``build/xpic/handoff/`` and checks each against the routed layout. It runs
``make final`` first, and takes about five minutes from a clean checkout and
a little over a minute on a built layout. ``manifest.csv`` in the same folder
gives the size and sha256 of each file. The GDS holds the date it was
streamed, so its hash changes with every stream of the same layout.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``xpic.gds``
     - layout, cells and SRAMs merged, top cell ``xpic``
     - streamed from the final DEF with the cells' and SRAMs' own layouts
   * - ``xpic.lef``
     - abstract with signal pins, supply pins and obstructions
     - written from the final database, with every layer in use blocked over
       the die except TopMetal2, which holds only the supply straps
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C
     - written from the final database with that corner's SPEF, in a session
       of its own corner, with the scan controls free and no driving cells
   * - ``xpic.v``, ``xpic_pg.v``
     - netlist, without and with the supply connections
     - written from the final database, fill cells left out
   * - ``xpic_slow.spef``, ``xpic_fast.spef``
     - parasitics of the routed wires
     - extracted with the kit's nominal rules, capacitance scaled by 1.12 and
       0.88 through ``*C_UNIT``
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - constraints of the functional and the scan shift mode
     - each mode's SDC read on the final database with the slow SPEF and
       written out again

Using the views
~~~~~~~~~~~~~~~

Each model holds the paths of both modes, since the scan controls are left
free when it is written. ``scan_mode`` has setup, hold and combinational arcs
in the model but no budget in either mode.

The clock-to-output and clock tree arcs of the models carry no on-chip
variation, while the setup and hold arcs already include it. Apply the
constraints' derates (1.05 late, 0.95 early on cell delays) to the block at
the chip level, as the block's own timing does. The routed clock-to-output
equals the model's times 1.05 (late) or 0.95 (early) within 1.3 ps.

The reset pins, and ``scan_en`` into the ``apb_pclk`` registers, are bounded
in the block by ``set_max_delay 8.695 -ignore_clock_latency``. The model
gives them setup arcs against both clocks, which count the clock latency, so
time them at the chip with the same bound.

The written SDC files name a register near the mean clock arrival as the
reference pin of every budget. The pin is chosen at the slow corner.

The signal pins on Metal2 and Metal3 lie under the whole-die obstructions of
their layers and are reached from the block's edge. TopMetal2 carries no
obstruction, so that the chip's grid can reach the supply straps. Keep chip
signals off TopMetal2 over the block.

What was compared
~~~~~~~~~~~~~~~~~

Every figure below comes from run ``handoff-c948f2d``, which ran ``make
handoff`` and ``make handoff-faults`` from a clean build folder, and ``signoff
run signoff/xpic.toml --only drc,lvs`` on the GDS of that run.

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
   * - ``xpic.gds``
     - the final database, the kit's DRC deck and LVS, by the sign-off
       command's drc and lvs checks
     - drc 3 of 3 and lvs 11 of 11 items passed, with the SRAMs as black
       boxes. The kit's extra rules and density were not run.
   * - ``xpic.lef``
     - the final DEF, for every port's direction, use, layer, side and
       shapes, the die size, the supply pins and the obstructions
     - 243 of 243 ports equal (west 47, east 58, north 118, south 18, two
       supply pins), size 1,638.72 x 1,092.42 um. VDD has 17 and VSS 18
       TopMetal2 straps, with USE POWER and GROUND. Metal1 to TopMetal1 are
       blocked over the die, and no inner pin is covered.
   * - ``xpic.v``, ``xpic_pg.v``
     - the final DEF, instance by instance and net by net
     - 31,422 instances with the same cells (66,219 fill cells left out) and
       31,713 nets with the same 111,281 pins. Every instance is on VDD and
       VSS through the pins that the layout's supply nets name.
   * - netlist of the final database
     - the RTL, by the flow's equivalence step
     - equivalent, with ``scan_en`` held at 0 and the scan outputs left out
   * - ``xpic_slow.spef``, ``xpic_fast.spef``
     - ``xpic.v``, read together by a timer
     - Every loaded net has wires. One buffer output (``rebuffer33/Y``)
       drives nothing.
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - the ports and paths of the routed block, timed with the models' own
       constraints and SPEF
     - 241 ports with the same direction, and every routed port path has its
       arc. ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable`` have no
       arc, as the sign-off configuration allows.
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - routed setup, hold and clock-to-output of the same port at the same
       corner, within 5 ps
     - first table below
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - the port budgets of both modes
     - every margin positive, second table below

The model's setup and hold are read at zero slew, and its clock-to-output at
zero clock slew and a load of 0.020 pF plus the port's pin capacitance, as
the routed timing has them. The routed setup of an input is its internal delay plus
the register's setup less the capture clock latency, taken from the routed
slack of the worst path from the port.

.. list-table::
   :header-rows: 1

   * - figure
     - paths
     - largest difference, slow
     - largest difference, fast
   * - input setup
     - 133
     - +4.1 ps (``apb_paddr[6]``)
     - +4.6 ps (``apb_paddr[6]``)
   * - input hold
     - 133
     - 0.0 ps
     - 0.0 ps
   * - clock-to-output, late
     - 100
     - +1.3 ps (``apb_prdata[4]``)
     - +0.8 ps (``scan_out[3]``)
   * - clock-to-output, early
     - 100
     - -0.2 ps (``m_axis_tdata[36]``)
     - -0.3 ps (``apb_prdata[21]``)

Budgets count from the mean clock arrival at the registers (L), which the
routed block gives as 1.204 ns for ``clk`` and 0.580 ns for ``apb_pclk`` at
the slow corner, and 0.531 ns and 0.253 ns at the fast one. An input's margin
is T - U - L - B - S, with T the period, U the setup uncertainty of 0.26 ns,
B the budget and S the model's setup. An output's margin is T - U + L - B -
1.05 C, with C the model's clock-to-output. The functional mode binds, and
in shift mode every margin is over 20 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - worst margin, slow (ns)
     - worst margin, fast (ns)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - ``clk``
     - 5.652
     - 1.867 (``s_axis_tdata[15]``)
     - 2.430
   * - ``s_axis_tready``
     - ``clk``
     - 5.652
     - 1.710
     - 2.377
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tvalid``
     - ``clk``
     - 3.9
     - 3.489 (``m_axis_tdata[42]``)
     - 4.139
   * - ``m_axis_tready``
     - ``clk``
     - 3.9
     - 1.489
     - 3.306
   * - ``cr_*``
     - ``clk``
     - 3.5
     - 4.066 (``cr_valid``)
     - 4.600
   * - ``apb_*`` inputs
     - ``apb_pclk``
     - 10
     - 6.142 (``apb_paddr[8]``)
     - 8.342
   * - ``apb_*`` outputs
     - ``apb_pclk``
     - 10
     - 8.614 (``apb_pready``)
     - 9.331
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[6]``
     - ``clk``
     - 3.478
     - 1.539 (``scan_en``)
     - 3.535
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 3.478
     - 3.258 (``scan_out[6]``)
     - 4.313
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 8
     - 9.979 (``scan_out[7]``)
     - 11.105

``make handoff-faults`` plants one fault in a copy of a view for each check
and passes only if that check fails on it. In ``handoff-c948f2d`` all six
were caught: ``s_axis_tdata[0]`` moved to the east edge of the LEF (pins),
TopMetal2 blocked over the supply straps (pin access), the setup arc of
``s_axis_tdata[0]`` removed (arcs), the late clock-to-output of
``m_axis_tvalid`` made 50 ps longer (agreement), one net's wires dropped from
the slow SPEF (spef), and the inputs of one ``sg13g2_nor2b_2`` swapped in the
netlist (nets). The abstract as the flow wrote it before, with TopMetal2
blocked over the whole die, failed the pin access check in the same way.

These were not compared:

- The paths bounded by ``set_max_delay`` (the reset pins, and ``scan_en``
  into ``apb_pclk``), and 21 model arcs that the constraints leave untimed,
  such as those of ``scan_mode`` and the hold arcs between the clocks.
- The model's hold and early clock-to-output against hold budgets. The
  sign-off slack check covers hold at the ports of the routed block.
- The antenna values of the LEF pins, and whether the chip's router reaches
  the edge pins under the obstructions.
- The written SDC files against the sign-off command's sdc check, which
  reads the committed sources.
- The SPEF values against the sign-off extraction. The open RC correlation
  item covers them.
- A typical corner, for which no model is written.

Supplies
--------

The supply pins are the TopMetal2 straps, ``VDD`` and ``VSS``, running across
the whole block. Connect the chip grid to them from above. Metal1 to Metal5
inside the block carry signals; TopMetal1 carries the block's own straps, so
keep chip wiring off TopMetal1 and TopMetal2 over the block except for the
supply connections. The block's own static IR drop is measured with ideal
supplies at its straps; the chip's grid adds its own drop, so the chip must
keep its share of the 3% per rail (the README gives the block's figure).

Clocks and resets
-----------------

``clk`` (115 MHz) and ``apb_pclk`` (50 MHz) are asynchronous to each other.
Drive each from a clock tree of the chip; the block's own tree has its latency
in the timing models. Both resets are asynchronous at the pins and are
synchronized inside, so any pulse that lasts one edge of its clock is taken.
Assert both resets together at power-up. Either may be asserted alone later;
the interface specification gives what each does alone.

Port timing
-----------

The budgets below are the specification's, measured from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``s_axis_*``
     - ``clk``
     - 65% of the period (5.652 ns)
     - 65% (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk``
     - 3.9 ns (``m_axis_tready``)
     - 3.9 ns
   * - ``cr_*``
     - ``clk``
     - 3.5 ns
     -
   * - ``apb_*``
     - ``apb_pclk``
     - 10 ns
     - 10 ns
   * - ``scan_*`` outside shift
     - the pin's clock
     - 40%
     - 40%

Every port is buffered inside the block, and every output comes from a
flip-flop through its port buffer, except ``scan_out``, which passes a gate
opened by ``scan_mode``.

Carrier recovery must send a frame's pair of words after at least four further
beats of that frame have been accepted. Frames need at least 3,200 cycles from
start to start for an estimate with one lane.

Pins
----

The interpolator pins sit on the west edge and the combiner pins on the east
edge, both centred in the logic band between the SRAM rows and in bit order.
The carrier-recovery, APB, clock and reset pins sit on the north edge, and the
scan pins on the south edge, both in the macro-free east part.

Scan
----

Eight chains: 0 to 6 on ``clk``, 7 on ``apb_pclk``; ``scan_in[i]`` feeds chain
i and ``scan_out[i]`` ends it. Shift with ``scan_mode`` and ``scan_en`` high
and both clocks at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so
the reset pins act directly in test. The SRAMs are disabled while ``scan_en``
is high. The state after shift is arbitrary: assert both resets after a scan
test. The chain order is written to ``build/xpic/scan_stitch/scan_chains.rpt``.
