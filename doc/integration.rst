XPIC integration notes
======================

``xpic`` is one flat hard block in IHP SG13G2 with six SRAM macros inside. Its
data path runs on ``clk`` at 115 MHz and its register file on ``apb_pclk`` at
50 MHz, and it takes its supply on TopMetal2 straps. You place it in the
terminal ASIC as a macro from the views below. The interface specification
gives everything that can be seen at its ports and registers.

The figures come from the signed-off run ``final-631c34c`` (commit
``631c34c``), unless a table names another run.

Release 1.1
-----------

Release 1.1 adds the ``SATURATED`` register at 0x02C, which counts the output
symbols that saturation clipped (interface specification, section Register
map). It was made by a functional ECO on the routed 1.0 layout, so the
ports, pins, pin order and outline are those of release 1.0. The sign-off's
frozen check found no change in any of them, and every section below that
describes the outline, the pins, the keep-outs and the supplies holds for both
releases. ``make eco-handoff`` builds the 1.1 views into
``build/xpic_eco/handoff/`` with the same checks as ``make handoff``. The 1.1
figures below come from run ``eco-5e929c5``.

The ECO changed the APB decode and added the count's read path, so some port
paths moved. The table gives the smallest slack at the slow corner among the
ports of each group whose slack changed by more than 20 ps. Every port still
meets its budget with room, and no other port moved by more than 20 ps.

.. list-table:: Port slack at the slow corner, 1.0 (``final-631c34c``) and 1.1 (``eco-5e929c5``)
   :header-rows: 1

   * - ports
     - check
     - 1.0 (ns)
     - 1.1 (ns)
   * - ``apb_paddr[2]`` to ``[11]``
     - setup
     - 5.639
     - 4.581
   * - ``apb_pwdata``
     - setup
     - 8.204
     - 7.403
   * - ``apb_psel``
     - setup
     - 6.670
     - 6.183
   * - ``apb_presetn``
     - bounded delay
     - 5.043
     - 4.473
   * - ``apb_pwdata``
     - hold
     - 0.646
     - 0.650
   * - ``cr_doppler_phase``
     - setup
     - 4.144
     - 4.037
   * - ``apb_pready``
     - clock to output
     - 8.529
     - 8.465

The chains keep their inputs and outputs. Each chain of ``clk`` except chain 0
holds two or three more flip-flops (section Scan).

Two-lane derivative, release 2.0
--------------------------------

Release 2.0 is the block at two chip lanes (``xpic_l2``), with the function
of release 1.1, on an outline of its own and with spare cells for later
metal-only changes. It takes an 80-bit beat of the interpolator in every
cycle. Clocks, modes, resets, port budgets, registers and SRAMs are those of
release 1.1, so the sections after this one hold for it except where this
section gives other figures. Only the lane buses are wider.

.. list-table:: Ports that differ from release 1.1
   :header-rows: 1

   * - port
     - width
     - lane 0
     - lane 1
   * - ``s_axis_tdata``
     - 80
     - ``[39:0]``
     - ``[79:40]``
   * - ``m_axis_tdata``
     - 96
     - ``[47:0]``
     - ``[95:48]``
   * - ``m_axis_tkeep``
     - 12
     - ``[5:0]``
     - ``[11:6]``

``make l2-handoff`` builds the derivative's views into
``build/xpic_l2/handoff/`` with the checks of ``make handoff``, and adds the
spare cell list ``xpic_spares.csv``. The figures of this section come from
the release run ``release2-1bf22d5`` (``make l2-signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``1bf22d5``) and its
hand-off checks. Its routed DEF equals that of runs ``l2-46f884d`` and
``l2signoff-6051e7d`` byte for byte.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract is a block of 1,789.92 x 1,194.48 um (2,138,024 um²). The core
runs from (28.32, 18.90) to (1,761.60, 1,175.58), 1,733.28 x 1,156.68 um,
with the margins of release 1.0. Place it in R0 on the site grid, as for
release 1.0 (section Outline and pins).

.. list-table:: Signal pins, run ``release2-1bf22d5``
   :header-rows: 1

   * - interface
     - side
     - layer
     - pins
     - pitch (um)
     - order
     - first pin centre (um)
     - last pin centre (um)
   * - interpolator
     - west
     - Metal3
     - 87
     - 2.52
     - south to north: ``s_axis_tdata[0]`` to ``[39]`` (lane 0),
       ``s_axis_tuser[0]`` to ``[4]``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tdata[40]`` to ``[79]`` (lane 1)
     - ``s_axis_tdata[0]`` (0.36, 488.88)
     - ``s_axis_tdata[79]`` (0.36, 705.60)
   * - combiner
     - east
     - Metal3
     - 112
     - 2.52
     - south to north: ``m_axis_tdata[0]`` to ``[47]``, ``m_axis_tkeep[0]``
       to ``[5]`` (lane 0), ``m_axis_tuser[0]``, ``[1]``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tdata[48]`` to ``[95]``,
       ``m_axis_tkeep[6]`` to ``[11]`` (lane 1)
     - ``m_axis_tdata[0]`` (1,789.56, 457.38)
     - ``m_axis_tkeep[11]`` (1,789.56, 737.10)
   * - core clock, reset and carrier recovery
     - north
     - Metal2
     - 35
     - 2.88
     - as release 1.0
     - ``clk`` (1,218.72, 1,194.12)
     - ``cr_doppler_phase[15]`` (1,316.64, 1,194.12)
   * - APB
     - north
     - Metal2
     - 83
     - 2.88
     - as release 1.0
     - ``apb_pclk`` (1,319.52, 1,194.12)
     - ``apb_pslverr`` (1,555.68, 1,194.12)
   * - scan and test
     - south
     - Metal2
     - 18
     - 2.88
     - as release 1.0
     - ``scan_en`` (1,218.72, 0.36)
     - ``scan_out[7]`` (1,267.68, 0.36)

Each lane's bits thus lie together, lane 0 south of the sideband pins and
lane 1 north of them, on both the west and the east edge. Bring each lane's
bus to its own half. The north and south rows keep their x positions of
release 1.0, so they start one 40 um channel east of the SRAM rows. The pins
have the shape and reach of release 1.0, and the LEF gives each pin exactly.
The hand-off check found all 337 pins of the abstract (335 signal pins,
``VDD`` and ``VSS``) equal to those of the routed DEF in direction, use,
layer, side and shape. The keep-outs and obstructions are those of release
1.0 (section Keep-outs and routing).

The six SRAMs keep their columns. The south row stands at y = 18.90 um in MX,
and the north row at y = 984.24 um in R0, along the taller core's north edge
(``u_pilot0``, ``g_segment[0]`` and ``g_segment[1]`` at x = 28.32, 305.28 and
762.24 um). Each SRAM's clock leads the flip-flops by 0.618 to 0.979 ns at
the slow corner and 0.283 to 0.406 ns at the fast one (finish stage).

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean clock arrival at the block's registers, run ``release2-1bf22d5``
   :header-rows: 1

   * - clock
     - slow, ideal edge (ns)
     - fast, ideal edge (ns)
     - slow, ``sg13g2_buf_2`` edge (ns)
     - fast, ``sg13g2_buf_2`` edge (ns)
   * - ``clk``
     - 1.443
     - 0.621
     - 1.527
     - 0.650
   * - ``apb_pclk``
     - 0.630
     - 0.283
     - 0.724
     - 0.317

The ideal-edge figures come from the hand-off checks and the others from the
sign-off, with the driving cell that the constraints assume. At the slow
corner the ``clk`` flip-flops are clocked from 1.456 to 1.637 ns (finish
stage). The sign-off measured a clock skew of 0.185 ns and a spread of
0.057 ns in the arrival at the port registers. Balance your trees to the mean
arrival, as for release 1.0 (section Clocks).

The table gives the smallest slack of each interface group in mode ``func``,
setup at the slow corner and hold at the fast one. It was timed on the routed
block with the sign-off's extraction of each corner and the constraints of
each mode, whose case analysis holds ``scan_en`` and ``scan_mode``, so the scan
data ports are timed in ``shift`` and the others in ``func``. ``make
l2-port-slack`` writes the table with ``doc/port_slack.py`` after ``make
l2-signoff-run``. At the ports where the sign-off's own paths start or end,
this timing reads from 0.105 ns less (``s_axis_tready``) to 0.004 ns more
slack than the sign-off, so the table errs on the safe side.

.. Generated by make l2-port-slack (doc/port_slack.py) in run release2-1bf22d5

.. list-table:: Port slack by interface group, run ``release2-1bf22d5``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.794 (``s_axis_tdata[26]``)
     - 0.133 (``s_axis_tdata[17]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.816 (``s_axis_tdata[65]``)
     - 0.093 (``s_axis_tdata[78]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.827 (``s_axis_tvalid``)
     - 0.134 (``s_axis_tvalid``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.924 (``s_axis_tready``)
     - 0.174 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 3.224 (``m_axis_tdata[9]``)
     - 0.146 (``m_axis_tdata[41]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 3.546 (``m_axis_tkeep[8]``)
     - 0.138 (``m_axis_tdata[49]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 3.689 (``m_axis_tvalid``)
     - 0.146 (``m_axis_tuser[1]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 1.404 (``m_axis_tready``)
     - 0.164 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 4.059 (``cr_doppler_phase[12]``)
     - 0.114 (``cr_doppler_phase[15]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 4.849 (``apb_paddr[7]``)
     - 0.235 (``apb_pwdata[4]``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.350 (``apb_pready``)
     - 0.128 (``apb_prdata[17]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.076 (``scan_in[4]``)
     - 0.128 (``scan_in[1]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.425 (``scan_out[6]``)
     - 0.294 (``scan_out[0]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 7.953 (``rst_n``)
     - none, bounded delay only

A group's hold slack at an input counts from a minimum delay of 0 ns at the
pin. The reset pins are bounded by ``set_max_delay`` and have no hold check.

Power and supplies
~~~~~~~~~~~~~~~~~~

The supply pins are the horizontal TopMetal2 straps of release 1.0, 5.0 um
wide, one per net every 60 um, across the core from x = 28.32 um to
x = 1,761.60 um. With the block's origin at (X, Y), their centre lines lie at
Y + 33.90 + 60k um for ``VSS`` (k = 0 to 19, 20 straps) and Y + 63.90 + 60k um
for ``VDD`` (k = 0 to 18, 19 straps). Join them as section Supply pins and
the chip grid gives. The grid inside the block is that of release 1.0.

.. list-table:: Power and static drop, run ``release2-1bf22d5``
   :header-rows: 1

   * - figure
     - value
   * - power, workload of the testbench, typical corner
     - 30.5 mW
   * - worst drop on ``VDD``
     - 0.83 mV (0.069%)
   * - worst drop on ``VSS``
     - 0.81 mV (0.068%)

The block uses 0.069% of the 3%, within its 1%, and your grid keeps the same
2% as for release 1.0.

Scan
~~~~

Eight chains hold all 4,339 flip-flops, of which 176 are spare. Shift them as
for release 1.0. A load of the longest chain takes 592 shift cycles, 23.7 us
at 25 MHz.

.. list-table:: Scan chains, run ``release2-1bf22d5``
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - input
     - output
   * - 0, 2, 4
     - ``clk``
     - 591 each
     - ``scan_in[0]``, ``[2]``, ``[4]``
     - ``scan_out[0]``, ``[2]``, ``[4]``
   * - 1, 3, 5, 6
     - ``clk``
     - 592 each
     - ``scan_in[1]``, ``[3]``, ``[5]``, ``[6]``
     - ``scan_out[1]``, ``[3]``, ``[5]``, ``[6]``
   * - 7
     - ``apb_pclk``
     - 198
     - ``scan_in[7]``
     - ``scan_out[7]``

The spare flip-flops are stitched by location like the others, so a spare
put to use keeps its place in its chain. ``build/xpic_l2/scan_stitch/scan_chains.rpt``
lists the order.

Spare cells
~~~~~~~~~~~

The derivative holds 88 spare groups, one in each tile of a grid of 12 by 8
tiles (144.4 x 144.6 um) that has free rows. Every logic cell has a group
within 148.1 um along the routes (floorplan check). The block specification
gives the rules (section Two-lane derivative, Spare cells).

.. list-table:: Content of one group
   :header-rows: 1

   * - kind in ``xpic_spares.csv``
     - cell
     - inputs at rest
   * - ``nand``, ``nor``, ``inverter``, ``aoi``, ``xor``, ``mux``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
       ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - tied low
   * - ``buffer``
     - ``sg13g2_buf_8``
     - tied low
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbp_1``
     - data low, reset high, clock, scan enable and scan data connected
   * - ``tie_low_0``, ``tie_low_1``, ``tie_high_0``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - at most eight loads each

The cells are named ``spare_N_KIND``, with N the group. Every gate and tie is
dont-touch. The outputs of the gates and the ``Q_N`` outputs of the
flip-flops load nothing.

.. list-table:: Groups by row of tiles, run ``release2-1bf22d5``
   :header-rows: 1

   * - tile row
     - groups
     - y of the group centres (um)
     - x of the group centres (um)
     - groups on ``apb_pclk``
   * - 0 (south)
     - 0 to 7
     - 90 to 105
     - 275 to 1,674
     -
   * - 1
     - 8 to 19
     - 228 to 239
     - 84 to 1,675
     -
   * - 2
     - 20 to 31
     - 380 to 385
     - 88 to 1,674
     -
   * - 3
     - 32 to 43
     - 521 to 527
     - 85 to 1,681
     -
   * - 4
     - 44 to 55
     - 667 to 675
     - 83 to 1,675
     - 52
   * - 5
     - 56 to 67
     - 811 to 816
     - 89 to 1,674
     - 61, 63, 64
   * - 6
     - 68 to 79
     - 958 to 967
     - 90 to 1,675
     -
   * - 7 (north)
     - 80 to 87
     - 1,102 to 1,108
     - 274 to 1,673
     - 83

Tile rows 0 and 7 run over the SRAM rows, so west of x = 1,180 um only the
channels between the macros hold their groups. The flip-flops of the five ``apb_pclk`` groups sit on chain 7 and the others on the ``clk``
chains. ``xpic_spares.csv`` gives each spare cell's group, kind, name, master,
lower-left corner, orientation, dont-touch flag and, for flip-flops, the clock
port that its tree starts from. ``flow/spare_list.tcl`` writes it from the
final database, and ``make l2-handoff`` lists it in ``manifest.csv``.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on this layout may alter Metal1 to Metal5 and the vias Via1 to Via4.
It must leave every base layer, the contacts, TopVia1, TopMetal1, TopVia2 and
TopMetal2 as they are, so the cells, the SRAMs and the supply grid stay.
Proceed as follows:

1. Choose the spare cells nearest the logic to be changed from
   ``xpic_spares.csv``, and take a flip-flop on the clock that the logic
   needs.
2. Move each used input of a spare off its tie net onto the functional net,
   and move the loads to be changed onto the spare's output. Add, move and
   resize no cell.
3. Route only the changed nets, with every other net held as fixed wiring.
   ``make l2-metal-trial`` shows the method (``flow/metal_trial.tcl``): each
   unchanged net is turned into special wiring in a scratch session, the
   changed nets are routed globally and in detail, and ``flow/splice_def.py``
   puts their new wiring into a copy of the routed DEF and fails if any other
   net differs from the start. A plain detailed route on the routed database
   moves neighbouring wires as well, which the release 1.1 ECO showed.
4. Check the result with a configuration made after
   ``signoff/xpic_l2_trial.toml``. Its ``[frozen]`` table starts from the
   routed DEF, keeps ports, clock tree, placement, base layers, pins, pin
   order and outline and the layers TopMetal1 and TopMetal2, and its
   ``nets_rerouted`` goal bounds the change. The trial keeps ``logic`` too,
   because its buffer changes no function. A real change drops ``logic``
   from the list and is proved against its changed RTL by the whole sign-off
   (``equiv`` and ``rtl``), as release 1.1 was.
5. Run the whole sign-off on the changed layout. The trial ran the frozen
   check alone, so its DRC, LVS and timing were left to the router's own
   checks.

In the trial the spare buffer of group 69 went into
``u_apb_regs/pa_wdata[15]``, and 3 nets were rerouted with 10 of 10 frozen
items passing (record "Metal-only change trial").

Hand-off views and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The views are those of release 1.0 (section Hand-off views), built from the
derivative's final database, plus ``xpic_spares.csv``. In run
``release2-1bf22d5`` every hand-off check passed on them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist with the synthesized one
     - equivalent, with registers matched in settled mode, since the spare
       flip-flops have no partner in the synthesized netlist
   * - netlists against the layout
     - 44,826 instances and 44,545 nets matched, 83,350 fill cells left out
   * - LEF against the layout
     - 337 of 337 pins, supply straps on TopMetal2, obstructions over the
       die on Metal1 to TopMetal1, every edge pin reached from the edge
   * - SPEF against the netlist, each corner
     - every loaded net has wires; 792 spare outputs load nothing
   * - Liberty against the budgets and the routed timing, each corner
     - 327 budgeted ports with every margin >= 0 in ``func`` and ``shift``;
       input hold and clock-to-output within 5 ps of the routed timing
       (173 and 154 paths)

The sign-off's own ``drc`` and ``lvs`` checks read the GDS. The kit's extra
DRC rules were run once on this layout (record "Extra DRC rules"). ``make
l2-handoff-faults`` plants the six faults of ``make handoff-faults`` in copies
of the derivative's views, and each check failed on its fault in the
release run.

Coefficient hold, release 2.1
-----------------------------

Release 2.1 (``xpic_l2_metal``) is release 2.0 with ``CTRL`` bit 1 ``HOLD``,
made in Metal1 to Metal5 and Via1 to Via4 of release 2.0's routed layout from
its spare cells. Every base layer, the contacts, the top vias and top metals,
the pins and the outline are release 2.0's, so the sections on release 2.0
hold for it except where this section gives other figures. A product already
in masks takes the metal masks of the list below. The figures of this section
come from run ``hold-8a0f8cf`` (``make hold-signoff`` with
``SIGNOFF_FLAGS=--record`` on commit ``8a0f8cf``) unless a table names another
run. The release run ``release21-8a8c994`` rebuilt the same changed DEF byte
for byte on a clean clone and passed every check and step.

Using HOLD
~~~~~~~~~~

Set ``HOLD`` before a beam or satellite handover and clear it when the new
link's headers can be trusted. While the frames carry ``HOLD``, the canceller
keeps the coefficients in use and the estimator goes on solving, but each
held start of frame discards the solve that is pending, so an estimate that
mixes two links is never applied. The first start of frame after ``HOLD`` is
cleared takes the next solve that ends. Write ``ENABLE`` and ``HOLD`` in one
``CTRL`` write, since both travel in the same configuration transfer.

A write takes effect at a start of frame, as any configuration write does. A
write completed at least 600 ns before a start of frame is accepted applies to
that frame, and a later one may apply only from the next frame. ``W0`` and
``W1`` show the coefficients in use, so you can read them to see that they
held. With ``ENABLE`` low, a start of frame still sets the coefficients to 0,
and if you enable the block again with ``HOLD`` set they stay 0 until a frame
without ``HOLD`` takes a solve. An APB reset returns ``HOLD`` to 0, and the
core receives it with the default configuration, whose ``ENABLE`` is low.
The interface specification gives every case (sections Register map, Resets
and Where requests meet).

Spare cells used and left
~~~~~~~~~~~~~~~~~~~~~~~~~

The change took 20 of the 1,056 spare cells, in seven groups.
``xpic_spares.csv`` of ``make hold-handoff`` marks each used cell in its
column ``used`` and names the RTL line that it builds in ``builds``. The other
81 groups are complete, and every logic cell still has a group within
148.1 um, counted over all groups.

.. list-table:: Spare cells used, run ``hold-8a0f8cf``
   :header-rows: 1

   * - group
     - clock of its flip-flops
     - used
     - builds
     - left
   * - 48
     - ``clk``
     - ``mux``
     - reset of ``frame_hold``
     - 8 of 9
   * - 49
     - ``clk``
     - ``flop0``, ``flop1``, ``mux``, ``inverter``, ``aoi``
     - ``frame_hold``, ``copy_hold``, the hold term of the take condition
     - 4 of 9 (``nand``, ``nor``, ``xor``, ``buffer``)
   * - 50
     - ``clk``
     - ``flop0``, ``mux``, ``inverter``, ``nor``
     - ``cfg_hold``
     - 5 of 9, with ``flop1``
   * - 51
     - ``clk``
     - ``nor``
     - read-back of ``CTRL`` bit 1
     - 8 of 9
   * - 61
     - ``apb_pclk``
     - ``flop0``, ``mux``
     - ``config_hold[43]``
     - 7 of 9, with ``flop1``
   * - 63
     - ``apb_pclk``
     - ``flop0``, ``mux``, ``nor``, ``nand``, ``aoi``, ``inverter``
     - ``reg_hold`` and the read-back of ``CTRL`` bit 1
     - 3 of 9 (``flop1``, ``xor``, ``buffer``)
   * - 64
     - ``apb_pclk``
     - ``nor``
     - read-back of ``CTRL`` bit 1
     - 8 of 9

.. figure:: images/xpic_l2_metal_change.png
   :width: 100%

   The 46 changed nets in the middle of the die, by layer (Metal1 blue,
   Metal2 green, Metal3 purple, Metal4 orange, Metal5 teal), with the used
   spares in red and the free ones in grey, drawn from the changed DEF by
   ``make hold-change-picture``. The grid is 40 um.

Of the ``apb_pclk`` spare flip-flops, 8 of 10 are left, in groups 52, 61, 63,
64 and 83. The tie cells stay in place. The tie ``spare_63_tie_low_0`` gave
up all its loads and drives nothing now.

Masks that differ from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/mask_diff.py`` compares the release 2.1 GDS with release 2.0's layer by
layer (the cells below the top, the top's instances and the top's own
shapes), and fails if a mask outside Metal1 to Metal5 and Via1 to Via4
differs. ``make hold-handoff`` writes the list as ``xpic_masks.csv``.

.. list-table:: Masks, run ``hold-8a0f8cf``
   :header-rows: 1

   * - masks
     - against release 2.0
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - differ: new masks needed
   * - every other layer, among them Activ, GatPoly, Cont, TopVia1,
       TopMetal1, TopVia2 and TopMetal2
     - equal: the masks of release 2.0 serve

Figures that moved
~~~~~~~~~~~~~~~~~~

The change rerouted 46 nets and moved no other wire. Timing, power and
supply figures are release 2.0's within their rounding, except where the
table shows otherwise.

.. list-table:: Release 2.0 (``release2-1bf22d5``) and 2.1 (``hold-8a0f8cf``)
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup slack, slow corner, ``func``
     - +0.331 ns
     - +0.331 ns
   * - setup slack, slow corner, ``shift``
     - +2.886 ns
     - +2.796 ns, on the bounded path from ``rst_n`` to the coefficient
       flip-flops, whose reset leaf ``net1989`` now also drives the reset of
       ``frame_hold``
   * - hold slack, fast corner
     - +0.083 ns
     - +0.083 ns
   * - power, static IR drop
     - 30.5 mW, 0.069%
     - 30.5 mW, 0.069%
   * - wire length
     - 2,904,140 um
     - 2,907,423 um
   * - spare cells used
     - 0 of 1,056
     - 20 of 1,056

The new loads on the address decode, ``apb_pwdata[1]`` and ``apb_pwrite``
moved the slack of those ports. The table gives every APB port whose slack
moved by more than 20 ps, timed by ``make hold-port-slack`` as the port slack
table of release 2.0 was. Every port still meets its budget with room. The
combiner's output ports moved by up to 27 ps either way (``m_axis_tdata[92]``
gained 82 ps), although none of their nets was rerouted. Their data paths are
unchanged. The output budgets count from the register nearest the mean clock
arrival, and the clock nets beside rerouted wires extract a little
differently, so that register changed from one leaf of the tree to another,
and with it the clock path that the table's timer credits to each port. The
sign-off, which gives no such credit, moved the same ports by 0.4 ps at most
(run record "Release 2.1 coefficient hold", section Combiner port slack).

.. list-table:: APB port slack that moved, 2.0 (``release2-1bf22d5``) and 2.1 (``hold-8a0f8cf``)
   :header-rows: 1

   * - port
     - check
     - 2.0 (ns)
     - 2.1 (ns)
   * - ``apb_paddr[2]``
     - setup, slow
     - 6.826
     - 6.466
   * - ``apb_paddr[3]``
     - setup, slow
     - 6.807
     - 6.500
   * - ``apb_pwdata[1]``
     - setup, slow
     - 7.765
     - 7.566
   * - ``apb_pwrite``
     - setup, slow
     - 6.713
     - 6.684
   * - ``apb_paddr[2]``
     - hold, fast
     - 0.326
     - 0.495
   * - ``apb_paddr[3]``
     - hold, fast
     - 0.348
     - 0.451
   * - ``apb_pwdata[1]``
     - hold, fast
     - 0.362
     - 0.487

The new paths meet timing with room: the slowest through a used spare is the
start of frame into ``frame_hold`` (3.508 ns of setup slack at the slow corner
on the stage's own extraction), the hold term reaches the coefficient
flip-flops with 4.188 ns, and the configuration bit crosses to ``cfg_hold``
with 7.147 ns left of its 8.695 ns bound. The least hold slack on a new path
is 0.180 ns. The chains are release 2.0's, and the used spare flip-flops keep
their places in them.

``make hold-handoff`` builds the views into ``build/xpic_l2_metal/handoff/``
with the checks of ``make handoff``, the spare list with its used cells and
the mask list. In run ``hold-8a0f8cf`` every hand-off check passed, the
equivalence proof of the final netlist against the changed RTL with the
changed synthesis's hints among them, and ``make hold-handoff-faults`` caught
each of its six planted faults.

Power recovery, release 2.2
---------------------------

Release 2.2 (``xpic_l2_lp``) is the two-lane derivative with the function of
release 2.1, ``HOLD`` included, laid out again at lower power. It is a drop-in
for release 2.1: every port behaves the same in every cycle from either
reset on, and the outline, the pins with their positions and layers, the
TopMetal2 supply straps, the SRAM rows and the abstract's obstructions are
release 2.0's. The sections on release 2.0 hold for it except where this
section gives other figures. The figures come from run ``lp7-f764f2d``
(``make lp-signoff-run SIGNOFF_FLAGS=--record`` on the layout of commit
``f764f2d``) unless a table names another run.

``make lp-pins`` compares every pin, the die and the TopMetal2 straps of the
routed DEF with release 2.0's and finds them equal. The function was compared
with release 2.1's RTL by a lock-step simulation of both on the twelve bench
runs and eleven random runs (``make lp-lockstep``), with every output
compared at each clock edge. A sequential equivalence proof of the two
releases ended undecided at its budget, so the comparison is simulated, not
proved (run record "Release 2.2 power recovery", section Function check).
The scan chains are stitched again by location, so test patterns must be
written for release 2.2's own chains. There are still eight chains, with
chain 7 on ``apb_pclk``, and 4,383 flip-flops on them.

Power
~~~~~

The block draws 24.4 mW at the workload against 30.5 mW for release 2.1, at
the sign-off's typical corner. Release 2.2 clocks 17 register groups that
rarely load through 48 clock gates of their own (specification, section Power
recovery (release 2.2)), so most of the saving is clock power in idle
flip-flops.

.. list-table:: Power at the workload, releases 2.1 (``release21-8a8c994``) and 2.2 (``lp7-f764f2d``)
   :header-rows: 1

   * - window
     - 2.1
     - 2.2
   * - whole workload run, 0 to 348,883 ns (the locked figure)
     - 30.5 mW
     - 24.4 mW
   * - stream window, 104,163 to 347,723 ns
     - 36.2 mW
     - 29.9 mW

.. list-table:: Power by unit at the workload, 2.1 and 2.2 (mW)
   :header-rows: 1

   * - unit
     - 2.1
     - 2.2
   * - clock trees
     - 7.08
     - 5.33
   * - canceller lanes
     - 6.75
     - 6.76
   * - output stage
     - 2.78
     - 2.76
   * - averager
     - 5.57
     - 2.49
   * - input stage
     - 2.01
     - 2.02
   * - despreader
     - 2.11
     - 1.72
   * - correlator
     - 1.14
     - 1.14
   * - spare cells
     - 0.87
     - 1.06
   * - APB register file
     - 1.03
     - 0.32
   * - estimator
     - 0.84
     - 0.40
   * - SRAMs, ports and reset synchronizers
     - 0.32
     - 0.38

Static IR drop is 0.755 mV (0.063%) on the worse rail, against 0.828 mV in
release 2.1.

Clocks and spares
~~~~~~~~~~~~~~~~~

The clock tree has 811 buffers and 59 gates, against 737 and 11. The SRAM
clocks keep their own buffers and lead the flip-flops by 0.254 to 0.396 ns at
the fast corner (0.3 ns planned), with the flip-flops at 0.694 ns on average
(``build/xpic_l2_lp/cts/sram_clock.rpt``). The spare plan is release 2.0's,
with finer tiles: 107 groups, 103 on ``clk`` and 4 on ``apb_pclk`` over the
APB register file, 1,284 cells and 26,403 um2, and every logic cell within
137.0 um of a group along the routes. The spare list in the hand-off gives
each group's place, and a metal-only change follows the method of section
Making a metal-only change.

Figures that moved
~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.1 (``release21-8a8c994``) and 2.2 (``lp7-f764f2d``)
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - setup slack, slow corner, ``func``
     - +0.331 ns
     - +0.242 ns, on the canceller's multiply path
   * - setup slack, slow corner, ``shift``
     - +2.796 ns
     - +4.439 ns
   * - hold slack, fast corner
     - +0.083 ns
     - +0.071 ns
   * - standard-cell area, utilization
     - 675,369 um2, 54.1%
     - 662,042 um2, 53.4%
   * - cells placed
     - 44,820
     - 42,884
   * - wire length
     - 2,907,423 um
     - 2,839,329 um

The port slack by interface group, timed by ``make lp-port-slack`` as the
table of release 2.0 was, moved by less than 0.1 ns in every group but three.
Every port still meets its budget.

.. list-table:: Port slack that moved by 0.1 ns or more, 2.0 (``release2-1bf22d5``) and 2.2 (``lp7-f764f2d``)
   :header-rows: 1

   * - ports
     - check
     - 2.0 (ns)
     - 2.2 (ns)
   * - combiner, lane 0
     - setup, slow
     - 3.224 (``m_axis_tdata[9]``)
     - 3.350 (``m_axis_tdata[11]``)
   * - combiner ready
     - setup, slow
     - 1.404 (``m_axis_tready``)
     - 1.744 (``m_axis_tready``)
   * - APB inputs
     - setup, slow
     - 4.849 (``apb_paddr[7]``)
     - 5.567 (``apb_paddr[6]``)
   * - APB inputs
     - hold, fast
     - 0.235 (``apb_pwdata[4]``)
     - 0.135 (``apb_pwdata[30]``)

``make lp-handoff`` builds the views into ``build/xpic_l2_lp/handoff/`` with
the checks of ``make handoff`` and the spare list.

Faster speed grade, release 2.3
-------------------------------

Release 2.3 (``xpic_l2_fast``) is release 2.2 closed at 135 MHz. It is a
drop-in for release 2.2 on a 135 MHz core clock (7.407 ns): every port
behaves the same in every cycle from either reset on, and the outline, the
pins with their positions and layers, the TopMetal2 supply straps, the SRAM
rows and the abstract's obstructions are release 2.0's. The sections on
release 2.0 and 2.2 hold for it except where this section gives other
figures. The figures come from run ``fast2-9860cfb`` (``make
fast-signoff-run SIGNOFF_FLAGS=--record`` on the layout of commit
``9860cfb``) unless a table names another run. The release run
``release23-c906955`` rebuilt that layout byte for byte and signed it off.

You clock ``clk`` at 135 MHz and keep ``apb_pclk`` at 50 MHz. The port
budgets keep release 2.2's share of the period (interface specification),
so your logic outside the block gets the same share of a shorter period. The
constraints of both modes are in ``constraints/fast/``, and the hand-off
writes ``xpic_func.sdc`` and ``xpic_shift.sdc`` from them. ``make fast-pins``
compares every pin, the die and the TopMetal2 straps of the routed DEF with
release 2.0's and finds them equal. The scan chains are stitched again by
location, so test patterns must be written for release 2.3's own chains:
eight chains with chain 7 on ``apb_pclk``, 4,590 flip-flops on them.

The function was compared with release 2.2's RTL by a lock-step simulation of
both on the twelve bench runs and eleven random runs (``make fast-lockstep``),
with every output compared at each clock edge. A sequential equivalence proof
of the two releases ended undecided at its budget, so the comparison is
simulated, not proved (run record "Release 2.3 faster speed grade", section
Function check).

.. list-table:: Releases 2.2 (``lp7-f764f2d``, 115 MHz) and 2.3 (``fast2-9860cfb``, 135 MHz)
   :header-rows: 1

   * - figure
     - 2.2
     - 2.3
   * - setup slack, slow corner, ``func``
     - +0.242 ns at 8.695 ns
     - +0.578 ns at 7.407 ns, on the correlator's accumulate
   * - setup slack, slow corner, ``shift``
     - +4.439 ns
     - +2.629 ns
   * - hold slack, fast corner
     - +0.071 ns
     - +0.082 ns
   * - power at the workload, whole run
     - 24.4 mW
     - 29.8 mW (goal at most 32.16 mW)
   * - static IR drop, worse rail
     - 0.755 mV (0.063%)
     - 0.723 mV (0.060%)
   * - standard-cell area, utilization
     - 662,042 um2, 53.4%
     - 685,332 um2, 54.6%
   * - cells placed
     - 42,884
     - 43,388
   * - wire length
     - 2,839,329 um
     - 2,653,128 um

The shift mode's setup slack fell because its reset pins and crossings are
bounded by the 7.407 ns core period. The SRAM clocks keep their own buffers
and lead the flip-flops by 0.44 to 0.64 ns at the slow corner and by 0.18 to
0.29 ns at the fast corner, and every SRAM read keeps 0.679 ns of setup slack
at 7.407 ns. The spare plan is release 2.2's: 107 groups, 103 on ``clk`` and
4 on ``apb_pclk``, with every logic cell within 134.9 um of a group along the
routes.

The table gives the smallest slack of each interface group at 135 MHz, timed
as release 2.0's table was (section Two-lane derivative). ``make
fast-port-slack`` writes it with ``doc/port_slack.py`` after ``make
fast-signoff-run``.

.. Generated by make fast-port-slack (doc/port_slack.py) in run fast2-9860cfb

.. list-table:: Port slack by interface group, run ``fast2-9860cfb``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.363 (``s_axis_tdata[33]``)
     - 0.110 (``s_axis_tdata[8]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.391 (``s_axis_tdata[58]``)
     - 0.097 (``s_axis_tdata[54]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.396 (``s_axis_tvalid``)
     - 0.111 (``s_axis_tuser[0]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.508 (``s_axis_tready``)
     - 0.147 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 2.903 (``m_axis_tkeep[3]``)
     - 0.112 (``m_axis_tdata[20]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 2.920 (``m_axis_tkeep[6]``)
     - 0.111 (``m_axis_tdata[51]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 2.991 (``m_axis_tvalid``)
     - 0.116 (``m_axis_tuser[0]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 1.273 (``m_axis_tready``)
     - 0.189 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.156 (``cr_valid``)
     - 0.097 (``cr_doppler_phase[6]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 5.118 (``apb_paddr[8]``)
     - 0.109 (``apb_pwdata[11]``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.170 (``apb_prdata[31]``)
     - 0.207 (``apb_prdata[6]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.258 (``scan_in[3]``)
     - 0.100 (``scan_in[0]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.110 (``scan_out[6]``)
     - 0.238 (``scan_out[0]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 6.404 (``apb_presetn``)
     - none, bounded delay only

``make fast-handoff`` builds the views into ``build/xpic_l2_fast/handoff/``
with the checks of ``make handoff`` and the spare list.

Three wide SRAMs, release 3.0
-----------------------------

Release 3.0 (``xpic_l2_wide``) is release 2.3 with three wide SRAMs in place
of six, on an outline of its own. Every port behaves as in release 2.3 in
every cycle from either reset on, at 135 MHz, with release 2.3's constraints
in ``constraints/fast/``. Only the pin positions change, with the die, so
release 3.0 is not a drop-in for release 2.3: the die is 1,774.56 x 1,183.14
um (2,099,553 um2) against 1,789.92 x 1,194.48 um. The figures of this
section come from run ``wide4-65d0684`` (``make wide-signoff
SIGNOFF_FLAGS=--record``, whose layout is that of commit ``625d16a``). Release
3.0 is commit ``ba08b9e``: its release run ``release30-ba08b9e`` (``make
wide-signoff SIGNOFF_FLAGS=--release`` on a clean clone) rebuilt that layout
byte for byte (routed DEF sha256 ``0e60fc67``) and gave SIGNOFF PASS with 30
checks, the locked limits' die-area, macro-area and power goals and the
record included. Release 3.0 passes the sign-off with one project step open,
as release 2.2 does: its stage margins, where endpoints lose more than release
2.0's margins at placement, after the clock tree and at global route, with
+0.570 ns of setup slack left at sign-off (run record "Release 3.0 three wide
SRAMs", section Stage margins). The margins bound the flow's estimates, not
the routed block, whose timing the sign-off judges.

The pins keep release 2.3's sides, order and layers: the interpolator on the
west edge and the combiner on the east edge on Metal3 at a 2.52 um pitch,
centred in the logic band with lane 0 in the south half, and the carrier
recovery, APB, clocks and resets on the north edge and scan on the south edge
on Metal2 at a 2.88 um pitch, from x = 1,309.92 um, east of the SRAM rows.
``wide/pins.csv`` gives every pin's side, layer, centre and shape, and
``make wide-pins`` holds the routed layout to it and to those sides and
order. The scan chains are release 3.0's own: eight chains with chain 7 on
``apb_pclk``, 4,548 flip-flops on them.

Release 3.0's memories are one RM_IHPSG13_1P_512x32_c2_bm_bist (``u_pilot``)
and two RM_IHPSG13_1P_512x64_c2_bm_bist (``g_segment[0]`` and
``g_segment[1]``), 379,925 um2. The block specification gives their word
layout and access (section Three wide SRAMs). Their clocks lead the
flip-flops by 0.70 to 0.92 ns at the slow corner and 0.32 to 0.40 ns at the
fast corner on the sign-off's extraction, every read keeps +0.679 ns of setup
slack and every input +0.087 ns of hold slack at the fast corner (run record
"Release 3.0 three wide SRAMs", section SRAMs). The block keeps +0.570 ns of
setup slack and +0.086 ns of hold slack. The power at the workload is 29.4
mW (goal at most 32.16 mW), and 36.4 mW over the workload's stream window.

.. Generated by doc/pin_groups.py from wide/pins.csv (generated by checks/pin_table.py from the routed layout of run wide3-6260067 (build/xpic_l2_wide/eco/xpic.def))

.. list-table:: Release 3.0's pin groups
   :header-rows: 1

   * - pins
     - count
     - side
     - layer
     - from (um)
     - to (um)
   * - ``s_axis_tdata, lane 0``
     - 40
     - west
     - Metal3
     - y = 483.42
     - y = 581.70
   * - ``s_axis_tuser``
     - 5
     - west
     - Metal3
     - y = 584.22
     - y = 594.30
   * - ``s_axis_tvalid``
     - 1
     - west
     - Metal3
     - y = 596.82
     - y = 596.82
   * - ``s_axis_tready``
     - 1
     - west
     - Metal3
     - y = 599.34
     - y = 599.34
   * - ``s_axis_tdata, lane 1``
     - 40
     - west
     - Metal3
     - y = 601.86
     - y = 700.14
   * - ``clk``
     - 1
     - north
     - Metal2
     - x = 1309.92
     - x = 1309.92
   * - ``rst_n``
     - 1
     - north
     - Metal2
     - x = 1312.80
     - x = 1312.80
   * - ``cr_valid``
     - 1
     - north
     - Metal2
     - x = 1315.68
     - x = 1315.68
   * - ``cr_frame_phase``
     - 16
     - north
     - Metal2
     - x = 1318.56
     - x = 1361.76
   * - ``cr_doppler_phase``
     - 16
     - north
     - Metal2
     - x = 1364.64
     - x = 1407.84
   * - ``apb_pclk``
     - 1
     - north
     - Metal2
     - x = 1410.72
     - x = 1410.72
   * - ``apb_presetn``
     - 1
     - north
     - Metal2
     - x = 1413.60
     - x = 1413.60
   * - ``apb_psel``
     - 1
     - north
     - Metal2
     - x = 1416.48
     - x = 1416.48
   * - ``apb_penable``
     - 1
     - north
     - Metal2
     - x = 1419.36
     - x = 1419.36
   * - ``apb_pwrite``
     - 1
     - north
     - Metal2
     - x = 1422.24
     - x = 1422.24
   * - ``apb_paddr``
     - 12
     - north
     - Metal2
     - x = 1425.12
     - x = 1456.80
   * - ``apb_pwdata``
     - 32
     - north
     - Metal2
     - x = 1459.68
     - x = 1548.96
   * - ``apb_prdata``
     - 32
     - north
     - Metal2
     - x = 1551.84
     - x = 1641.12
   * - ``apb_pready``
     - 1
     - north
     - Metal2
     - x = 1644.00
     - x = 1644.00
   * - ``apb_pslverr``
     - 1
     - north
     - Metal2
     - x = 1646.88
     - x = 1646.88
   * - ``m_axis_tdata, lane 0``
     - 48
     - east
     - Metal3
     - y = 451.92
     - y = 570.36
   * - ``m_axis_tkeep, lane 0``
     - 6
     - east
     - Metal3
     - y = 572.88
     - y = 585.48
   * - ``m_axis_tuser``
     - 2
     - east
     - Metal3
     - y = 588.00
     - y = 590.52
   * - ``m_axis_tvalid``
     - 1
     - east
     - Metal3
     - y = 593.04
     - y = 593.04
   * - ``m_axis_tready``
     - 1
     - east
     - Metal3
     - y = 595.56
     - y = 595.56
   * - ``m_axis_tdata, lane 1``
     - 48
     - east
     - Metal3
     - y = 598.08
     - y = 716.52
   * - ``m_axis_tkeep, lane 1``
     - 6
     - east
     - Metal3
     - y = 719.04
     - y = 731.64
   * - ``scan_en``
     - 1
     - south
     - Metal2
     - x = 1309.92
     - x = 1309.92
   * - ``scan_mode``
     - 1
     - south
     - Metal2
     - x = 1312.80
     - x = 1312.80
   * - ``scan_in``
     - 8
     - south
     - Metal2
     - x = 1315.68
     - x = 1335.84
   * - ``scan_out``
     - 8
     - south
     - Metal2
     - x = 1338.72
     - x = 1358.88

The table gives the smallest slack of each interface group at 135 MHz, timed
as release 2.3's table was. ``make wide-port-slack`` writes it with
``doc/port_slack.py`` after ``make wide-signoff-run``.

.. Generated by make wide-port-slack (doc/port_slack.py) in run wide4-65d0684

.. list-table:: Port slack by interface group, run ``wide4-65d0684``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.225 (``s_axis_tdata[24]``)
     - 0.122 (``s_axis_tdata[4]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.281 (``s_axis_tdata[54]``)
     - 0.145 (``s_axis_tdata[58]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.242 (``s_axis_tvalid``)
     - 0.159 (``s_axis_tuser[2]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.670 (``s_axis_tready``)
     - 0.106 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 2.469 (``m_axis_tdata[20]``)
     - 0.134 (``m_axis_tdata[32]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 2.857 (``m_axis_tkeep[10]``)
     - 0.128 (``m_axis_tdata[90]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 2.907 (``m_axis_tvalid``)
     - 0.141 (``m_axis_tuser[1]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 0.708 (``m_axis_tready``)
     - 0.172 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.102 (``cr_doppler_phase[6]``)
     - 0.142 (``cr_doppler_phase[15]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 4.872 (``apb_paddr[8]``)
     - 0.170 (``apb_paddr[3]``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.635 (``apb_pslverr``)
     - 0.172 (``apb_prdata[9]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.329 (``scan_in[5]``)
     - 0.152 (``scan_in[2]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.377 (``scan_out[6]``)
     - 0.310 (``scan_out[1]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 6.629 (``rst_n``)
     - none, bounded delay only

``make wide-handoff`` builds the views into ``build/xpic_l2_wide/handoff/``
with the checks of ``make handoff`` and the spare list. In the release run the
11 views passed every check, and each of the six planted faults of ``make
wide-handoff-faults`` was caught (run record "Release 3.0", section Hand-off
views). The kit's extra DRC rules found no marker on the layout (862 rules);
the density rules were not run and there is no metal fill.

The averager takes terms 1 and 3 from the output that a segment store holds
from its read of terms 0 and 2. The bench patch's held-term checker watched
92,965 and 92,914 such takes in the twelve bench runs and found no access of
the store in between; it runs in the project's simulator only (bench guide,
section Held terms). The function is compared with release 2.3's by a
lock-step simulation, not by a proof.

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
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C (the SRAMs' fast view is at -55 C)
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

The figures below come from run ``handoff-c948f2d``, which ran ``make
handoff`` and ``make handoff-faults`` from a clean build folder, and ``signoff
run signoff/xpic.toml --only drc,lvs`` on the GDS of that run. ``make
signoff`` runs ``make handoff`` too, and in the signed-off run
``final-631c34c`` every one of these checks passed again on the final layout:
all 243 LEF pins matched, 31,469 instances and 31,764 nets of the netlists
matched the layout, and the models agreed with the routed timing within
3.2 ps for setup and 1.5 ps for clock-to-output.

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

Outline and pins
----------------

The abstract is a block of 1,638.72 x 1,092.42 um with its origin at the
lower-left corner. The core, which holds the rows, the SRAMs and the grid, runs
from (28.32, 18.90) to (1,610.40, 1,073.52), 1,582.08 x 1,054.62 um. The block
specification derives this outline from the requirements' 1.5 : 1 at 54%
(section Floorplan).

Place the block in R0, with its origin on the site grid (x a multiple of
0.48 um, y a multiple of 3.78 um). The pin sides and strap positions below
hold for R0, and on that grid every pin lies on a Metal2 or Metal3 track of
the kit's pitches (0.48 um and 0.42 um) counted from your origin.

.. list-table:: Signal pins, run ``final-631c34c``
   :header-rows: 1

   * - interface
     - side
     - layer
     - pins
     - pitch (um)
     - order
     - first pin centre (um)
     - last pin centre (um)
   * - interpolator
     - west
     - Metal3
     - 47
     - 2.52
     - south to north: ``s_axis_tdata[0]`` to ``[39]``, ``s_axis_tuser[0]``
       to ``[4]``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``s_axis_tdata[0]`` (0.36, 488.46)
     - ``s_axis_tready`` (0.36, 604.38)
   * - combiner
     - east
     - Metal3
     - 58
     - 2.52
     - south to north: ``m_axis_tdata[0]`` to ``[47]``, ``m_axis_tkeep[0]``
       to ``[5]``, ``m_axis_tuser[0]``, ``[1]``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - ``m_axis_tdata[0]`` (1,638.36, 474.60)
     - ``m_axis_tready`` (1,638.36, 618.24)
   * - core clock, reset and carrier recovery
     - north
     - Metal2
     - 35
     - 2.88
     - west to east: ``clk``, ``rst_n``, ``cr_valid``,
       ``cr_frame_phase[0]`` to ``[15]``, ``cr_doppler_phase[0]`` to ``[15]``
     - ``clk`` (1,218.72, 1,092.06)
     - ``cr_doppler_phase[15]`` (1,316.64, 1,092.06)
   * - APB
     - north
     - Metal2
     - 83
     - 2.88
     - west to east: ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``,
       ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk`` (1,319.52, 1,092.06)
     - ``apb_pslverr`` (1,555.68, 1,092.06)
   * - scan and test
     - south
     - Metal2
     - 18
     - 2.88
     - west to east: ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - ``scan_en`` (1,218.72, 0.36)
     - ``scan_out[7]`` (1,267.68, 0.36)

Each pin is a rectangle 0.20 um wide that reaches 0.72 um in from the edge.
The west and east rows are centred on the middle of the core, in the logic
band between the two SRAM rows. The north and south rows start one 40 um
channel east of the SRAM rows, in the macro-free part of the block. The only
pins inside the outline are ``VDD`` and ``VSS``, the supply straps described
under Supplies. In run ``final-631c34c`` the hand-off check found all 243 pins of
the abstract equal to those of the routed DEF in direction, use, layer, side
and shape.

Keep-outs and routing
---------------------

The block needs no placement halo. Its rows, cells and grid stop at the core,
28.32 um inside the west and east edges and 18.90 um inside the north and
south edges, and only the wires from the pins to their port buffers cross that
margin. Your standard cells can abut the outline.

The abstract obstructs Metal1 to TopMetal1 over the whole outline. TopMetal2
carries no obstruction, only the supply straps, because your grid joins them on
that layer. Your signals therefore cannot cross the block on Metal1 to
TopMetal1, and TopMetal2 over it is kept for the supply connection. Route chip
signals around the block, and put a routing blockage for signals on TopMetal2
over the outline, since the abstract alone leaves that layer open to your
router.

Every pin is reached from outside the edge on its layer. Keep your macros,
blockages and supply wiring off Metal3 in front of the west and east rows, and
off Metal2 in front of the north and south rows, so that each pin has a
straight approach.

The block holds no metal fill, and the kit's density rules were not run on it.
Its TopMetal1 straps (2.2 um every 30 um) and TopMetal2 straps (5.0 um every
30 um) cover about 7% and 17% of the area, below the 25% minimum density that
the kit's technology LEF gives for both layers. Fill the block's area on every
layer in your fill step, on the merged GDS.

Supplies
--------

Supply pins and the chip grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 5.0 um wide, that run
across the core from x = 28.32 um to x = 1,610.40 um. Each net has one strap
every 60 um, and the two nets alternate every 30 um.

.. list-table:: Supply pins, run ``final-631c34c``
   :header-rows: 1

   * - net
     - straps
     - lowest centre, y (um)
     - highest centre, y (um)
   * - ``VSS``
     - 18
     - 33.90
     - 1,053.90
   * - ``VDD``
     - 17
     - 63.90
     - 1,023.90

TopMetal2 is the kit's top metal, so no layer lies above the straps and your
grid must join them on TopMetal2 itself. Your grid must do the following:

- Run a horizontal TopMetal2 strap, 5.0 um wide, on the centre line of each of
  the 35 straps, and continue it into the outline until it overlaps the
  strap's end at x = 28.32 um on the west and x = 1,610.40 um on the east.
  With the block's origin at (X, Y), the centre lines lie at Y + 33.90 + 60k um
  for ``VSS`` (k = 0 to 17) and Y + 63.90 + 60k um for ``VDD`` (k = 0 to 16).
- Join these straps to your grid outside the outline, for example by TopVia2
  to vertical TopMetal1 straps that run along the west and east edges. Feed
  every strap at both ends.
- Stop your TopMetal1 straps at the outline, and draw no other TopMetal2 shape
  over the block.

A chip grid with horizontal TopMetal2 straps of 5.0 um every 30 um, alternating
``VDD`` and ``VSS``, can run straight through the block when you place the
block so that its straps fall on that grid.

Grid inside the block
~~~~~~~~~~~~~~~~~~~~~

The block specification sizes each layer (section Power grid). Offsets count
from the core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch (um)
     - offset (um)
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
     -
   * - Metal5
     - horizontal pairs over the logic, ``VSS`` on one rail and ``VDD`` on the
       rail above, joined to the rails by single-cut stacks every 4.8 um
     - 1.2
     - 60.48 a pair
     - 30.24
   * - Metal5
     - horizontal, over each SRAM, across its Metal4 supply pins
     - 2.0
     - 20
     -
   * - TopMetal1
     - vertical, alternating nets
     - 2.2
     - 60 a net
     - 15
   * - TopMetal2
     - horizontal, alternating nets, the supply pins
     - 5.0
     - 60 a net
     - 15

IR drop
~~~~~~~

The requirements allow a static drop of 3% on each rail, and the drops of the
levels of a hierarchy add. The block specification gives the block 1%
(12 mV) of it and leaves 2% (24 mV) to your grid and the package (section
Power grid). Run ``final-631c34c`` measured the block's share with ideal supplies
on every TopMetal2 strap, at the workload of the testbench and the typical
corner (1.2 V, 25 C).

.. list-table:: Power and static drop, run ``final-631c34c``
   :header-rows: 1

   * - figure
     - value
   * - power
     - 20.9 mW
   * - worst drop on ``VDD``
     - 0.91 mV (0.076%)
   * - worst drop on ``VSS``
     - 0.76 mV (0.064%)

The block thus uses 0.076% of the 3%, under a tenth of its 1%. Keep the drop
from the package to the block's straps within 2% (24 mV) on each rail. The
analysis holds each strap at the ideal supply along its whole length, so the
drop along a strap from the points where you feed it counts in your share.
Estimated from the kit's 0.0145 ohm per square and the current of
``final-631c34c``, a ``VDD`` strap (4.6 ohm end to end, about 1.0 mA) loses about
0.6 mV at its middle when fed at both ends, and 2.4 mV when fed at one end.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` (115 MHz, 8.695 ns) and ``apb_pclk`` (50 MHz, 20 ns) are
asynchronous. Every path between them inside the block passes a synchronizer
or a qualified handshake, so you can drive them from separate trees with any
phase relation. The ``apb_pclk`` period must be shorter than 9 ``clk``
periods, the shortest held core reset (section Resets), by at least the setup
and hold window of a flip-flop. Otherwise a short core reset can fall between
two ``apb_pclk`` edges and go unseen, and the APB side then sends no
configuration and never ends a core access that was in flight. This puts
``apb_pclk`` above 12.8 MHz with ``clk`` at 115 MHz and above 15 MHz with
``clk`` at 135 MHz, so the 50 MHz of the constraints is well inside it. The
constraints reserve 0.26 ns of clock uncertainty for setup and 0.05 ns for
hold (block specification, section Clocks and resets), which must cover the
jitter of your clocks.

.. list-table:: Mean clock arrival at the block's registers, run ``final-631c34c``
   :header-rows: 1

   * - clock
     - slow, 1.08 V, 125 C (ns)
     - fast, 1.32 V, -40 C (ns)
   * - ``clk``
     - 1.402
     - 0.592
   * - ``apb_pclk``
     - 0.580
     - 0.250

These come from the hand-off checks, with the routed wires and an ideal edge at
the clock pin. A slower edge adds to them. With a ``sg13g2_buf_2`` driving
``clk``, as the constraints assume, the flip-flops' mean arrival is 1.483 ns
at the slow corner (spread 1.437 to 1.556 ns) and 0.619 ns at the fast one
(finish stage of the same run). The timing models' clock tree arcs give the
latency for the slew of your edge.

The port budgets count from this mean arrival, so your registers that face the
block's ports must be clocked at the same moment as the block's registers.
Balance your trees to the block's registers, not to its clock pins. Give each
clock pin the insertion delay of the models' clock tree arcs, so that your
tree reaches the pin earlier by the block's latency. Any skew left between
your registers and the block's mean arrival comes out of the margins listed
under What was compared.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain, both active low. You can assert and release either pin at any time
relative to its clock. Each pin passes a two-flop synchronizer of its
clock, and the logic takes reset at clock edges, so both assertion and release
take effect a few edges later, as the interface specification gives (section
Resets). The clock must run while its reset is low.

A pin is seen only if it is low at a rising edge of its clock. A pulse shorter
than one period can fall between two edges, and one that just covers an edge
can be lost in the synchronizer's first stage. Hold each pin low for at least
two periods of its clock, 17.39 ns for ``rst_n`` and 40 ns for
``apb_presetn``.

Once the pin is seen, the block stretches the reset itself. The core's logic
stays in reset for 8 ``clk`` cycles more than the synchronizer sees ``rst_n``
low, so for at least 9 cycles (78.3 ns at 115 MHz, 66.7 ns at 135 MHz), and
the APB side's for at least 3 ``apb_pclk`` cycles. The APB side learns of a
core reset from this held reset, so with ``apb_pclk`` inside the bound of
section Clocks it sees every core reset however short the pulse at the pin
(design review, S1), and you need not stretch ``rst_n`` for it.

At power-up:

1. Hold both resets low while ``VDD`` comes up.
2. Run both clocks, and keep the resets low until each clock has given at
   least five rising edges at a stable supply. The synchronizers and reset
   counters carry no reset, and the port flip-flops take reset on
   the fourth edge and the logic on the fifth.
3. Release the resets in either order. After a core reset the block drops
   beats until the configuration has reached the core and a start of frame is
   seen.
4. Load the pilot words through the ``PILOT`` window before you set
   ``CTRL.ENABLE``. The SRAMs start with arbitrary contents and keep them
   through either reset.

Software cannot see when the core leaves reset. A core access that ends with
``apb_pslverr`` met a core reset and was not carried out, so repeat it, at
power-up and after every later core reset. In releases 1.2, 2.4 and 3.2 a
core access set up 3 ``apb_pclk`` cycles or more after ``rst_n`` rises waits
until the core has left reset and then completes normally, so you need not
wait longer than that. In the other releases a core access ends with
``apb_pslverr`` until 13 ``clk`` periods and 3 ``apb_pclk`` periods after
``rst_n`` rises (157 ns at 135 MHz and 173 ns at 115 MHz, with ``apb_pclk`` at
50 MHz), so either wait 180 ns before the first one or repeat it. The interface
specification gives the exact edges (section Resets).

Tie ``scan_mode`` and ``scan_en`` low in functional use. ``scan_mode`` high
bypasses the reset synchronizers, opens the ``scan_out`` gates and disables
the SRAMs, and ``scan_en`` high shifts every register. ``scan_mode``
is static and is timed in neither mode, so change it only while the clocks are
stopped.

Port budgets
------------

The budgets are the requirements', as the constraints of the modes ``func``
and ``shift`` write them. Each one is the part of the period used outside the
block, counted from the mean clock arrival at the block's registers, and
fractions of a period are rounded up to 1 ps. Every minimum delay is 0 ns. The
block assumes each input driven by a ``sg13g2_buf_2`` (pin X) and each output
loaded with 0.020 pF. In mode ``shift`` both clocks run at 40 ns and every
port has 16 ns (40%) in and out.

.. list-table:: Interpolator, on ``clk``
   :header-rows: 1

   * - ports
     - direction
     - budget, ``func``
     - outside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - in
     - 5.652 ns (65%)
     - driven from the interpolator's logic, not from a register
   * - ``s_axis_tready``
     - out
     - 5.652 ns (65%)
     - used by the interpolator in the same cycle, through logic ahead of its
       registers

The block keeps the other 35% (3.043 ns) for the port buffers and wires, for
the capture register, which loads from the pins every cycle, and for the
flip-flop that drives ``s_axis_tready``.

.. list-table:: Combiner, on ``clk``
   :header-rows: 1

   * - ports
     - direction
     - budget, ``func``
     - outside the block
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tvalid``
     - out
     - 3.9 ns
     - the combiner's logic ahead of its registers
   * - ``m_axis_tready``
     - in
     - 3.9 ns
     - driven through the combiner's logic after its clock edge

The outputs come from the output register through a port buffer, and
``m_axis_tready`` drives only the output skid buffer.

.. list-table:: Carrier recovery, on ``clk``
   :header-rows: 1

   * - ports
     - direction
     - budget, ``func``
     - outside the block
   * - ``cr_valid``, ``cr_frame_phase``, ``cr_doppler_phase``
     - in
     - 3.5 ns
     - carrier recovery's launch and wire

.. list-table:: APB, on ``apb_pclk``
   :header-rows: 1

   * - ports
     - direction
     - budget, ``func``
     - outside the block
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - 10 ns
     - the bridge's launch and the bus
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 10 ns
     - the bus and the bridge's capture

The outputs come from flip-flops. ``apb_paddr[1]``, ``apb_paddr[0]`` and
``apb_penable`` are not read, because the block decodes every transfer from
``apb_psel`` and its own ``apb_pready``.

.. list-table:: Scan and test
   :header-rows: 1

   * - ports
     - clock
     - budget, ``func``
     - budget, ``shift``
   * - ``scan_en``, ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 3.478 ns (40%)
     - 16 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 8 ns (40%)
     - 16 ns
   * - ``scan_mode``
     -
     - none, held at 0
     - none, held at 1

``scan_en`` is timed on ``clk``, and its paths into the ``apb_pclk`` registers
are bounded like the other crossings.

.. list-table:: Resets
   :header-rows: 1

   * - ports
     - budget, ``func`` and ``shift``
     - outside the block
   * - ``rst_n``, ``apb_presetn``
     - none. The path from each pin is bounded by ``set_max_delay 8.695
       -ignore_clock_latency``, with no hold check.
     - asynchronous, with no timing relation to either clock

The section Using the views gives how to time these bounded paths at the
chip.

Scan
----

Eight chains hold all 3,356 flip-flops of the block, and 3,373 in release
1.1. Shift them with ``scan_mode`` and ``scan_en`` high and both clocks at
25 MHz.

.. list-table:: Scan chains, runs ``final-631c34c`` (1.0) and ``eco-5e929c5`` (1.1)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, 1.0
     - flip-flops, 1.1
     - input
     - output
   * - 0
     - ``clk``
     - 452
     - 452
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``clk``
     - 453
     - 456
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``clk``
     - 452
     - 455
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``clk``
     - 453
     - 456
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``clk``
     - 452
     - 455
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``clk``
     - 453
     - 456
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``clk``
     - 453
     - 455
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``apb_pclk``
     - 188
     - 188
     - ``scan_in[7]``
     - ``scan_out[7]``

A load of the longest chain takes 453 shift cycles, 18.1 us at 25 MHz, and
456 cycles (18.2 us) in release 1.1. The
``clk`` chains are cut from one serpentine through bands of ten rows, from the
south edge up, so chain 0 holds the southern registers. No chain crosses
clocks, and none needs a lockup latch. Each chain ends on a register of its
clock that is neither a synchronizer's first stage nor one that captures
straight from an input pin or the other clock. That register drives its
``scan_out`` through an AND gate opened by ``scan_mode``, so the pin reads 0 in
functional use. The order of each chain changes with the layout, and
``build/xpic/scan_stitch/scan_chains.rpt`` lists it. In release 1.1 each of
the 17 new flip-flops stands in a chain of its clock next to a nearby flip-flop
of that chain, at most three to a chain, and
``build/xpic_eco/change/scan_chains.rpt`` lists the order.

In test, ``scan_mode`` bypasses the reset synchronizers and the reset pins act
directly on the logic, so change them away from clock edges. The SRAMs are not
on the chains and are disabled while ``scan_mode`` is high. Capture, with
``scan_mode`` high and ``scan_en`` low, has no separate mode, and its paths
between registers are those of ``func``, timed at 115 MHz. Leave scan test in
the order that the interface specification gives (section Ports), with both
resets held for four edges of each clock before ``scan_mode`` falls. The
registers then start from reset, and the SRAMs keep their contents.

SRAMs
-----

The six SRAMs stand in two rows along the north and south edges of the core,
starting at its west edge. Positions are the lower-left corners of the placed
macros.

.. list-table:: SRAM macros, run ``final-631c34c``
   :header-rows: 1

   * - instance
     - master
     - position (um)
     - orientation
   * - ``u_pilot0/u_macro``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - (28.32, 882.18)
     - R0
   * - ``g_segment[0].u_segment/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (305.28, 882.18)
     - R0
   * - ``g_segment[1].u_segment/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (762.24, 882.18)
     - R0
   * - ``u_pilot1/u_macro``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - (28.32, 18.90)
     - MX
   * - ``g_segment[2].u_segment/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (305.28, 18.90)
     - MX
   * - ``g_segment[3].u_segment/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (762.24, 18.90)
     - MX

The macros need nothing from you beyond ``VDD`` and ``VSS``. Their
requirements are met inside the block as follows:

- Supplies. ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to
  ``VSS``, through the Metal5 straps across the macros' Metal4 supply pins. The
  array has no separate supply, so it cannot be kept up while the rest is
  off.
- Ties. ``A_DLY`` is tied to 1 and ``A_BM`` to all ones. The macros have one
  port, so there is no ``B_DLY``.
- BIST. The wrappers tie every BIST input (``A_BIST_CLK``, ``A_BIST_EN``,
  ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
  ``A_BIST_DIN``, ``A_BIST_BM``) to 0. The memories therefore have no test
  access from the chip. Only the pilot stores can be written and read back,
  through the ``PILOT`` window (interface specification, section Register
  map).
- Enable. ``A_MEN`` is held low while ``scan_mode`` is high, so that no
  edge of a scan test writes the stores (design review, S5).
- Clock. Each SRAM has a dedicated clock buffer, fed from an early point of
  the ``clk`` tree, so that its clock leads the flip-flops and covers the
  macros' input hold at the fast corner (design review, R10). The lead is
  0.626 to 0.952 ns at the slow corner and 0.273 to 0.401 ns at the fast one
  (finish stage of run ``final-631c34c``).

Every SRAM figure here rests on the kit's Liberty views of these macros, slow
(1.08 V, 125 C) and fast (1.32 V, -55 C) for timing and typical (1.2 V, 25 C)
for power. None is an estimate. Note that the kit's fast view of the SRAMs is
at -55 C while that of the standard cells is at -40 C, so the block's fast
corner pairs the two temperatures.

Predictable stages, release 3.1
-------------------------------

Release 3.1 (``xpic_l2_wide_b``) is release 3.0 laid out again, and it is a
drop-in for release 3.0. Nothing changes for integration at the pins: the
outline (1,774.56 x 1,183.14 um), the pins of ``wide/pins.csv``, the three
macros, the supply straps and supply pins, the constraints in
``constraints/fast/`` and the port budgets are release 3.0's, and every port
behaves as in release 3.0 in every cycle, since the sources and the
synthesized netlist are the same. ``make wideb-lef`` compares the abstract
with release 3.0's and finds the size, all 337 pins and the obstructions
equal. Only the pins' antenna figures differ, because they come from each
layout's own routing, so read them from release 3.1's own abstract. The
figures of this section come from run ``wideb3-6806e06`` (``make
wideb-signoff SIGNOFF_FLAGS=--record`` on commit ``64b1843``, layout of
commit ``6806e06``, routed DEF sha256 ``6767f1c1``): SIGNOFF PASS with 29
checks, setup +0.573 ns at 7.407 ns, hold +0.073 ns, 29.89 mW at the
workload against the 32.16 mW goal, static IR drop 0.080%.

The timing views differ from release 3.0's because the cells and wires inside
differ. The clock reaches the flip-flops at 1.490 ns on average at the slow
corner (release 3.0: about 1.60 ns), and the port budgets count from that
mean arrival, so the port slack below, not the arrival, is what to compare
with release 3.0's.

``make wideb-port-slack`` times every port against its budget on the
sign-off's extraction, and ``doc/port_slack.py`` writes the table.

.. Generated by make wideb-port-slack (doc/port_slack.py) in run wideb3-6806e06

.. list-table:: Port slack by interface group, run ``wideb3-6806e06``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.309 (``s_axis_tdata[22]``)
     - 0.121 (``s_axis_tdata[10]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.325 (``s_axis_tdata[54]``)
     - 0.147 (``s_axis_tdata[41]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.305 (``s_axis_tvalid``)
     - 0.147 (``s_axis_tuser[1]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.429 (``s_axis_tready``)
     - 0.220 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 2.500 (``m_axis_tdata[9]``)
     - 0.216 (``m_axis_tkeep[0]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 2.749 (``m_axis_tdata[60]``)
     - 0.204 (``m_axis_tdata[69]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 2.907 (``m_axis_tvalid``)
     - 0.205 (``m_axis_tuser[1]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 0.774 (``m_axis_tready``)
     - 0.186 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.169 (``cr_frame_phase[6]``)
     - 0.112 (``cr_doppler_phase[13]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 4.919 (``apb_paddr[6]``)
     - 0.181 (``apb_pwrite``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.733 (``apb_pready``)
     - 0.177 (``apb_prdata[9]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.390 (``scan_in[6]``)
     - 0.145 (``scan_in[0]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.247 (``scan_out[4]``)
     - 0.295 (``scan_out[1]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 6.657 (``rst_n``)
     - none, bounded delay only

``make wideb-handoff`` builds the views into ``build/xpic_l2_wide_b/handoff/``
with the checks of ``make handoff`` and the spare list (104 groups, every
logic cell within 131.2 um of one). The views passed every check, and the
planted faults of ``make wideb-handoff-faults`` were caught (run record
"Release 3.1 predictable stages", section Sign-off). The density rules were
not run and there is no metal fill.

Core access after a core reset, release 3.2
-------------------------------------------

Release 3.2 (``xpic_l2_wide_b_eco``) is release 3.1 changed by a functional
ECO, and it is a drop-in for release 3.1. The outline, the pins of
``wide/pins.csv``, the three macros, the supply straps and supply pins, the
constraints in ``constraints/fast/`` and the port budgets are release 3.1's.
Every port behaves as in release 3.1 but ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` after a core reset. A core access set up from the third
``apb_pclk`` edge after ``rst_n`` rises waits until the core has left reset
and then completes normally, where release 3.1 ends it with ``apb_pslverr``
(interface specification, section Resets). ``make access-lef`` compares the
abstract with release 3.1's. It finds the size, all 337 pins and the obstructions equal, and no pin's antenna figures differ. The figures of this
section come from run ``access-fa98f79`` (``make access-signoff
SIGNOFF_FLAGS=--record`` on commit ``fa98f79``, routed DEF sha256
``d3aa61fc``): SIGNOFF PASS with 30 checks, setup +0.573 ns at 7.407 ns, hold
+0.073 ns, 29.91 mW at the workload against the 32.16 mW goal, static IR drop
0.080%.

The port slack below comes from ``make access-port-slack`` on the sign-off's
extraction. Against release 3.1 the APB inputs lose 1.154 ns of setup slack
(3.765 ns at ``apb_paddr[6]``), because the new refusal term lies between the
address decode and the ``apb_pready`` and ``apb_pslverr`` flip-flops, and the
APB outputs lose 0.123 ns (8.610 ns at ``apb_pslverr``). The combiner outputs
lose up to 0.082 ns where the router moved their wires. Every other group is
within 0.004 ns of release 3.1's.

.. Generated by make access-port-slack (doc/port_slack.py) in run access-fa98f79

.. list-table:: Port slack by interface group, run ``access-fa98f79``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.309 (``s_axis_tdata[22]``)
     - 0.121 (``s_axis_tdata[10]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.325 (``s_axis_tdata[54]``)
     - 0.147 (``s_axis_tdata[41]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.305 (``s_axis_tvalid``)
     - 0.147 (``s_axis_tuser[1]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.430 (``s_axis_tready``)
     - 0.219 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 2.463 (``m_axis_tdata[9]``)
     - 0.216 (``m_axis_tkeep[0]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 2.697 (``m_axis_tdata[60]``)
     - 0.204 (``m_axis_tdata[69]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 2.825 (``m_axis_tvalid``)
     - 0.205 (``m_axis_tuser[1]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 0.774 (``m_axis_tready``)
     - 0.186 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.173 (``cr_frame_phase[6]``)
     - 0.113 (``cr_doppler_phase[13]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 3.765 (``apb_paddr[6]``)
     - 0.181 (``apb_pwrite``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.610 (``apb_pslverr``)
     - 0.179 (``apb_prdata[9]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.393 (``scan_in[6]``)
     - 0.145 (``scan_in[0]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.247 (``scan_out[4]``)
     - 0.295 (``scan_out[1]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 6.588 (``rst_n``)
     - none, bounded delay only

``make access-handoff`` builds the views into
``build/xpic_l2_wide_b_eco/handoff/`` with the checks of ``make handoff``, and
the planted faults of ``make access-handoff-faults`` were caught (run record
"Release 3.2 core access ECO", section Sign-off). The spare list is release
3.1's, since the ECO used no spare cell. The density rules were not run and
there is no metal fill.

Core access after a core reset, releases 2.4 and 1.2
----------------------------------------------------

Release 2.4 (``xpic_l2_fast_eco``) is release 2.3 changed by a functional ECO,
and release 1.2 (``xpic_eco_access``) is release 1.1 changed by the same ECO.
Each is a drop-in for the release that it replaces. The outline, the pins,
the six macros, the supply straps and supply pins, the constraints and the
port budgets are those of release 2.3 or 1.1, and the clocks too (135 MHz for
release 2.4, 115 MHz for release 1.2). Every port behaves as before but
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` after a core reset, as in
release 3.2 (section Core access after a core reset, release 3.2). ``make
access24-lef`` and ``make access12-lef`` compare each abstract with the
released one, and find the size, every pin and the obstructions equal and no
pin's antenna figures changed. The scan chains keep their inputs and outputs,
and chain 7 (``apb_pclk``) takes the two new flops: 200 flops in release 2.4
and 190 in release 1.2.

The figures of this section come from runs ``access24-19fdae3`` (``make
access24-signoff SIGNOFF_FLAGS=--record`` on commit ``19fdae3``, routed DEF
sha256 ``339e190f``) and ``access12-00897d4`` (the same for release 1.2 on
commit ``00897d4``, routed DEF sha256 ``fa3a48a3``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.4
     - 1.2
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, ``func``, slow, at the release's clock
     - +0.574 ns at 7.407 ns
     - +0.884 ns at 8.695 ns
   * - hold, fast
     - +0.083 ns
     - +0.079 ns
   * - power at the workload
     - 29.81 mW (goal at most 32.16 mW)
     - 21.08 mW
   * - static IR drop
     - 0.060%
     - 0.076%

The port slack below comes from ``make access24-port-slack`` and ``make
access12-port-slack`` on the sign-off's extraction. Against release 2.3's
table the APB inputs lose 0.036 ns (5.082 ns at ``apb_paddr[8]``) and every
other group moves by at most 0.025 ns. Release 1.2's APB inputs keep 4.559 ns
(``apb_paddr[10]``), against release 1.1's 4.581 ns (section Release 1.1).
Release 3.2's APB inputs lost 1.154 ns to the same change, and why these
layouts lose so much less was not traced.

.. Generated by make access24-port-slack (doc/port_slack.py) in run access24-19fdae3

.. list-table:: Port slack by interface group, run ``access24-19fdae3``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.362 (``s_axis_tdata[33]``)
     - 0.110 (``s_axis_tdata[8]``)
   * - interpolator, lane 1
     - in
     - ``func``
     - 40
     - 1.390 (``s_axis_tdata[58]``)
     - 0.097 (``s_axis_tdata[54]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.395 (``s_axis_tvalid``)
     - 0.111 (``s_axis_tuser[0]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.488 (``s_axis_tready``)
     - 0.147 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 2.923 (``m_axis_tkeep[3]``)
     - 0.112 (``m_axis_tdata[20]``)
   * - combiner, lane 1
     - out
     - ``func``
     - 54
     - 2.940 (``m_axis_tkeep[6]``)
     - 0.111 (``m_axis_tdata[51]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 3.012 (``m_axis_tvalid``)
     - 0.116 (``m_axis_tuser[0]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 1.273 (``m_axis_tready``)
     - 0.189 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.155 (``cr_valid``)
     - 0.091 (``cr_doppler_phase[6]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 5.082 (``apb_paddr[8]``)
     - 0.113 (``apb_pwdata[11]``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.195 (``apb_prdata[31]``)
     - 0.211 (``apb_prdata[6]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.258 (``scan_in[3]``)
     - 0.100 (``scan_in[0]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.130 (``scan_out[6]``)
     - 0.238 (``scan_out[0]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 6.403 (``apb_presetn``)
     - none, bounded delay only

.. Generated by make access12-port-slack (doc/port_slack.py) in run access12-00897d4

.. list-table:: Port slack by interface group, run ``access12-00897d4``
   :header-rows: 1

   * - ports
     - direction
     - mode
     - ports in group
     - setup, slow (ns)
     - hold, fast (ns)
   * - interpolator, lane 0
     - in
     - ``func``
     - 40
     - 1.690 (``s_axis_tdata[26]``)
     - 0.118 (``s_axis_tdata[22]``)
   * - interpolator sideband
     - in
     - ``func``
     - 6
     - 1.834 (``s_axis_tvalid``)
     - 0.122 (``s_axis_tuser[4]``)
   * - interpolator ready
     - out
     - ``func``
     - 1
     - 1.412 (``s_axis_tready``)
     - 0.309 (``s_axis_tready``)
   * - combiner, lane 0
     - out
     - ``func``
     - 54
     - 3.613 (``m_axis_tdata[6]``)
     - 0.113 (``m_axis_tdata[20]``)
   * - combiner sideband
     - out
     - ``func``
     - 3
     - 3.827 (``m_axis_tvalid``)
     - 0.115 (``m_axis_tuser[0]``)
   * - combiner ready
     - in
     - ``func``
     - 1
     - 1.558 (``m_axis_tready``)
     - 0.229 (``m_axis_tready``)
   * - carrier recovery
     - in
     - ``func``
     - 33
     - 3.980 (``cr_doppler_phase[13]``)
     - 0.109 (``cr_doppler_phase[4]``)
   * - APB inputs
     - in
     - ``func``
     - 44
     - 4.559 (``apb_paddr[10]``)
     - 0.216 (``apb_pwdata[10]``)
   * - APB outputs
     - out
     - ``func``
     - 34
     - 8.496 (``apb_pready``)
     - 0.124 (``apb_prdata[17]``)
   * - scan inputs
     - in
     - ``shift``
     - 8
     - 22.260 (``scan_in[6]``)
     - 0.129 (``scan_in[4]``)
   * - scan outputs
     - out
     - ``shift``
     - 8
     - 21.682 (``scan_out[2]``)
     - 0.316 (``scan_out[1]``)
   * - resets, bounded delay
     - in
     - ``func``
     - 2
     - 7.787 (``rst_n``)
     - none, bounded delay only

``make access24-handoff`` and ``make access12-handoff`` build the views into
``build/xpic_l2_fast_eco/handoff/`` and ``build/xpic_eco_access/handoff/``
with the checks of ``make handoff``, and the planted faults of ``make
access24-handoff-faults`` and ``make access12-handoff-faults`` were caught
(run record "Releases 2.4 and 1.2 core access ECO", section Sign-off).
Release 2.4's spare list holds release 2.3's spare cells, since the ECO used
none, and release 1.2 has none, as release 1.1. The density rules were not
run and there is no metal fill.
