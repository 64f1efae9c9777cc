Release 3.0 three wide SRAMs
============================

Release 3.0 (``xpic_l2_wide``) is release 2.3 with its six SRAMs replaced by
three of the same depth and twice the width: the pilot store as one
RM_IHPSG13_1P_512x32_c2_bm_bist and the segment stores as two
RM_IHPSG13_1P_512x64_c2_bm_bist. The function, clocks, constraints and
budgets are release 2.3's, at 135 MHz (7.407 ns). This record gives the
floorplan, the runs that decided the flow's settings, the timing budget by
path class, each SRAM's lead and slacks, and release 3.0 beside release 2.3.

Floorplan
---------

The outline was first sized from release 2.3's 685,332 um2 of cells and the
three macros' 379,925 um2 at 54%: 3,579 sites by 303 rows, a core of 1,717.92
x 1,145.34 um and a die of 1,774.56 x 1,183.14 um with release 1.0's
margins. The first full pass (``wide1-8b3c4e1``) measured 683,512 um2 of
cells, which needs a core of 1,969,328 um2 at 54%. At 1.5 : 1 that rounds to
the same 303 rows and 3,579 sites (54.05%), so the outline was kept and fixed
with the RTL at that pass (``flow/settings_wide.tcl``): die 1,774.56 x
1,183.14 um, 2,099,553 um2.

The macros stand as the architecture places them, and no placed run gave a
reason to move them. The north row holds the pilot store at the core's west
edge and segment store 0 at x = 485.28 um, both in R0, and ends at x =
1,269.76 um. Segment store 1 stands alone in the south row in MX at the same x
as segment store 0, so the averager sits between the two segment stores' pin
edges. The south-west corner under the pilot store is left to the input
stage and the despreader. The floorplan stage reads the rows from
``macro_plan`` in the settings and finds each macro by its master, in name
order (design review I3). The 40 um channel between the north row's macros
and the 20 um pin-edge strips are kept with soft blockages, as in release
2.0. The north and south pins start at x = 1,309.92 um, east of the rows.

.. list-table:: Floorplan check of ``wide3-240c139`` (``make wide-check-floorplan-final``)
   :header-rows: 1

   * - item
     - result
   * - macros
     - ``u_pilot/u_macro`` R0 at (28.32, 972.90), ``g_segment[0]`` R0 at
       (485.28, 972.90), ``g_segment[1]`` MX at (485.28, 18.90)
   * - utilization, placed and final
     - 52.8% (bar at most 54%), 53.9% (bar 54 +/- 2%)
   * - scan chains
     - 8 chains of 4,548 flip-flops, chain 7 on ``apb_pclk`` (198)
   * - spares
     - 104 groups, 4 on ``apb_pclk``, farthest logic cell 132.9 um from a
       group (bar 150 um)

The planted faults (``make wide-check-floorplan-fault``) turn the north-row
macro found by query to MX, cut chain 3 and move the middle spare groups, and
the check fails on ``macro_north_0``, ``chain_3`` and ``spare_reach``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``wide1-8b3c4e1``
     - first full pass, SRAM clock lead 0.3 ns as in release 2.3
     - setup +0.372 ns after the tree (segment store 0's read), 512 hold
       buffers at the tree; routed -0.132 ns on the flow's extraction,
       repaired by the ECO stage to +0.158 ns; sign-off 29 checks passed,
       setup +0.203 ns, hold +0.082 ns, 29.27 mW, record not yet written
   * - ``wide-lead04``
     - lead 0.4 ns, in a scratch copy of ``8b3c4e1``
     - +0.645 ns after the tree with 280 hold buffers, +0.663 ns at global
       route, +0.198 ns routed
   * - ``loops-vip``
     - release 2.3's global route (``fast2-9860cfb``) routed in detail with
       the vias kept inside the Metal1 pins
     - release 2.3's three loops gone, a new loop on
       ``u_averager/store_word[91]``; +0.322 ns
   * - ``loops-m2``
     - the same global route with signal wires on Metal2 and above
     - no loop, no violation, no wiring fault; +0.563 ns against +0.500 ns
       in ``fast2-9860cfb``
   * - ``wide2-66af105``
     - lead 0.4 ns and signal wires above Metal1
     - +0.414 ns routed; the ECO stage's incremental route kept 13 shorts
       at segment store 1's pin edge for over 15 minutes and was stopped
   * - ``wide2-2c39d79``
     - the ECO's route with Metal1 open
     - ECO clean, +0.414 ns, 91 hold buffers; segment store 1's clock pin
       slewed 0.67 ns against its 0.595 ns limit, so the sign-off was stopped
   * - ``wide3-240c139``
     - SRAM clock pins held to half the slew limit on the placement estimate
     - SIGNOFF PASS, 29 checks, setup +0.453 ns, hold +0.055 ns, 29.38 mW;
       the record's row written with ``--record``

The layout of ``wide3-240c139`` is that of commit ``6260067``. The commit in
its name added only the pin table, which the flow does not read.

Timing budget by path class
---------------------------

The budget was taken on the first placed run after the clock tree, with the
flow's wire estimate and release 2.3's constraints (``make
timing-budget-wide-placed``). No class fails. Every class below 1.0 ns of
slack in ``func`` at the slow corner is listed in
``runs/budget/release30_placed_wide1_classes.csv`` (18 classes, 215
endpoints) and, after the fix, ``release30_placed_wide3_classes.csv`` (12
classes, 186 endpoints), both written by ``checks/timing_budget.py``.
``shift`` has no endpoint below 1.0 ns at that stage.

.. list-table:: Nearest classes after the tree, ``func``, slow corner
   :header-rows: 1

   * - class
     - ``wide1-8b3c4e1`` (ns)
     - ``wide3-240c139`` (ns)
   * - segment stores' read into ``u_averager/store_word`` (128 endpoints)
     - +0.372
     - +0.645
   * - despreader ``chips`` into ``sym_sum``, ``sym_x``
     - +0.493
     - +0.883
   * - pilot store's read into ``pilot0_read``, ``pilot1_read``
     - +0.591
     - +0.920
   * - correlator accumulate (``header_beat``, ``pilot0_read`` into
       ``g_acc[*]``)
     - +0.666
     - +0.724
   * - averager derotation (``term_real`` into ``derotated_*_round``)
     - +0.731
     - +0.785

The nearest class was the SRAM reads, whose cause is the macros'
clock-to-output of 6.8 ns into a flip-flop at the pin edge, closed only by the
SRAM clock's lead. Release 3.0 leads by 0.4 ns at the fast corner in place of
0.3 ns, its own setting (design review I2), and the reads gained 0.27 to
0.33 ns at the slow corner. The larger lead also covers more of the macros'
input hold, so the tree stage placed 280 hold buffers in place of 512. The
despreader's and the correlator's classes moved with the placement that the
smaller hold repair left. No RTL change was needed.

After detailed routing the first pass read -0.132 ns on the flow's
extraction, on the averager's phase table (``phase`` into
``cosine_digits``), where the wires of a 1.0 ns slew gained load. With the
signal wires above Metal1 (section Driver-pin loops) the same placement
routed at +0.414 ns, and the last run at +0.406 ns with no ECO repair. The
sign-off read +0.453 ns.

SRAMs
-----

.. list-table:: Each SRAM at both corners
   :header-rows: 1

   * - SRAM
     - corner
     - lead, placed (ns)
     - read slack, placed (ns)
     - input hold slack, placed (ns)
   * - ``u_pilot``
     - slow
     - 0.848
     - +0.920
     - +0.342 at ``A_DIN[3]``
   * - ``u_pilot``
     - fast
     - 0.380
     - +4.912
     - +0.123 at ``A_ADDR[8]``
   * - ``g_segment[0]``
     - slow
     - 0.666
     - +0.645
     - +0.210 at ``A_DIN[42]``
   * - ``g_segment[0]``
     - fast
     - 0.310
     - +4.827
     - +0.105 at ``A_DIN[41]``
   * - ``g_segment[1]``
     - slow
     - 0.861
     - +0.894
     - +0.315 at ``A_DIN[58]``
   * - ``g_segment[1]``
     - fast
     - 0.400
     - +4.914
     - +0.158 at ``A_DIN[58]``

The placed figures come from ``wide3-240c139`` after the tree
(``runs/budget/release30_placed_wide3_srams.csv``). The lead is the read
path's capture clock less the macro's clock, so it differs a little from the
tree stage's lead over the mean flip-flop. With the 0.3 ns lead of the first
pass the reads were +0.372, +0.585 and +0.591 ns and the input hold +0.101
to +0.104 ns at the fast corner (``release30_placed_wide1_srams.csv``).

Segment store 1 and the pilot store take their clock from near the root, so
their buffers drive wires of up to about 1,100 um. In ``wide2-2c39d79`` the
placement estimate held segment store 1's pin under three quarters of the
0.595 ns limit and the routed pin slewed 0.67 ns. Release 3.0 holds the
estimate to half the limit (``sram_slew_share``), which sized both buffers
to ``sg13g2_buf_8``, and the sign-off's electrical check then passed.

Driver-pin loops
----------------

Release 2.3 kept three Metal1 loops (``_26828_``, ``_28397_``, ``_31092_``),
which its wiring check counts as faults. On ``_26828_`` the router reached
the Y pin of ``_60012_`` (``sg13g2_nand2_1``) by a via stack from Metal3 and
drew Metal1 wire along the pin from a second access point 1.26 um away, so
the pin's own metal closed a ring of redundant wire. The loops are present
right after detailed routing, so they are the router's and not the ECO
stage's. Vias kept inside the Metal1 pins (``loops-vip``) removed these three
but closed another. With the detailed router's signal wires on Metal2 and
above (``loops-m2``), every pin is reached by a Via1 from Metal2, no Metal1
wire is drawn, and release 2.3's global route routed with no loop and 63 ps
more slack. Release 3.0 sets ``route_bottom_layer Metal2`` for its detailed
route and its finish stage, and its layouts have no loop.

The ECO stage's incremental route keeps Metal1 open. Kept above Metal1 it
could not settle 13 shorts among the hold buffers at segment store 1's pin
edge (``wide2-66af105``). No net was routed again in the ECO stage of
``wide3-240c139``, and no neighbour was moved.

Function check
--------------

``make wide-lockstep`` runs release 2.3's and release 3.0's RTL under one
wrapper on the twelve bench runs of ``wide/design.json`` at 7.407 ns and on
eleven random runs, with every output compared at each edge of both clocks:
23 of 23 runs agree. Of the planted faults, the two halves of a segment word
swapped are caught by 19 runs and the two polarizations of the pilot word
swapped by all 23 (``make wide-lockstep-fault``). The sequential proof of
release 3.0's netlist against release 2.3's RTL (``make
wide-equivalence-release``) ends undecided (exit 2) at once, because the
two designs' macros cannot be paired at their pins. A second attempt with
the memories modelled as registers ran out of its 1,200 s budget without
relating the registers. The comparison is therefore simulated, not proved.

The sign-off's mutant draw on release 3.0's RTL caught 29 of 30 and 20 of 20
in control logic. The survivor is ``u_pilot.men`` stuck at 1 in the pilot
wrapper's ``men & ~scan_mode``: with the correlator's read and write enables
low, an enabled macro does nothing, so the bench sees no difference.

Release 3.0 beside release 2.3
------------------------------

.. list-table:: Sign-off figures of ``fast2-9860cfb`` and ``wide3-240c139``
   :header-rows: 1

   * - figure
     - 2.3
     - 3.0
   * - setup, ``func``, slow corner
     - +0.578 ns
     - +0.453 ns
   * - setup, ``shift``, slow corner
     - +2.629 ns
     - +1.384 ns, on ``rst_n`` into ``u_correlator/header_done``
   * - hold, fast corner
     - +0.082 ns
     - +0.055 ns
   * - cells synthesized, placed
     - 37,730, 43,388
     - 37,603, 43,085
   * - standard-cell area, macro area
     - 685,332 um2, 409,498 um2
     - 680,246 um2, 379,925 um2
   * - die
     - 1,789.92 x 1,194.48 um (2,138,024 um2)
     - 1,774.56 x 1,183.14 um (2,099,553 um2)
   * - utilization, final
     - 54.6%
     - 53.9%
   * - wire length
     - 2,653,128 um
     - 2,688,770 um, none on Metal1
   * - static IR drop, worse rail
     - 0.060%
     - 0.078%
   * - power at the workload
     - 29.79 mW
     - 29.38 mW (goal at most 32.16 mW)
   * - spare groups, reach
     - 107, 134.9 um
     - 104, 132.9 um

Stage margins
-------------

``make wide-stage-margins`` times every stage of ``wide3-240c139`` in both
modes and compares each endpoint with the final layout on the sign-off's
extraction. Release 2.0's margins hold from detailed routing on, and fail
before it.

.. list-table:: Worst setup loss against the final layout, ``wide3-240c139``
   :header-rows: 1

   * - stage
     - margin (ns)
     - worst loss, ``func`` / ``shift`` (ns)
     - endpoint
     - endpoints over
   * - global placement
     - 2.1
     - 2.528 / 2.527
     - ``u_output/out_beat[94]``
     - 14 / 11
   * - detailed placement
     - 2.1
     - 2.537 / 2.537
     - ``u_output/out_beat[94]``
     - 16 / 15
   * - clock tree
     - 1.0
     - 1.343 / 1.343
     - ``u_averager/sine_digits[12]``
     - 30 / 31
   * - global route
     - 1.4
     - 1.596 / 1.596
     - ``u_averager/cosine_digits[20]``
     - 15 / 17
   * - detailed route, finish, ECO
     - 0.1
     - 0.051 / 0.051
     - ``m_axis_tdata[26]``
     - 0 / 0

Two causes carry the losses. The output stage's ``advance`` flip-flop stands
at x = 955 um, drawn west by its copies' logic, and reaches the output
buffer's select pins at the east edge through a chain of buffers that
timing-driven placement strung across the die (8 deep after placement, 16
after the clock tree's repair). ``u_output/out_beat[94]`` keeps +1.754 ns at
sign-off, against +4.789 ns in release 2.3. The averager's phase-table
decode (``phase`` into ``sine_digits`` and ``cosine_digits``) drives nets of
100 to 250 um that get double spacing as long nets after global routing, and
detailed routing made them 1.5 to 2.8 times longer than their global routes
(``_24831_``, 100.8 um globally, 281 um routed), which doubled their
capacitance. These endpoints keep +0.59 to +0.66 ns at sign-off.
