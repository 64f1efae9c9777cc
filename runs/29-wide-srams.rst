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

.. list-table:: Floorplan check of ``wide4-65d0684`` (``make wide-check-floorplan-final``)
   :header-rows: 1

   * - item
     - result
   * - macros
     - ``u_pilot/u_macro`` R0 at (28.32, 972.90), ``g_segment[0]`` R0 at
       (485.28, 972.90), ``g_segment[1]`` MX at (485.28, 18.90)
   * - utilization, placed and final
     - 52.8% (bar at most 54%), 54.1% (bar 54 +/- 2%)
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
       stage margins over at placement, the clock tree and global route
   * - ``wide-ctsopt``
     - the setup repair after the tree restricted to sizing, in a scratch
       copy of ``6260067``
     - +0.359 ns after the tree, +0.510 ns routed; stage losses 2.309,
       1.169 and 1.463 ns (section Stage margins)
   * - ``wide-density36``
     - global placement density 0.36 in place of 0.40, in a scratch copy of
       ``240c139``
     - +0.767 ns at global route; detailed routing still held 400 to 700
       violations at its tenth iteration after 25 minutes and was stopped
   * - ``wide-spacing``
     - ``wide-ctsopt`` with the long nets routed globally again with their
       double spacing
     - global route within its margin (0.883 ns), but +0.313 ns routed, the
       clock tree over by 1.123 ns and 87 endpoints over the routed stages'
       0.1 ns; not kept
   * - ``wide4-65d0684``
     - ``wide-ctsopt``'s setting in the flow (``625d16a``) and the bench patch
     - SIGNOFF PASS, 29 checks, setup +0.570 ns, hold +0.086 ns, 29.40 mW,
       mutants 30 of 30 and 20 of 20; the record's row written with
       ``--record``; stage margins over at placement (one endpoint), the
       clock tree (30) and global route (one)

The layout of ``wide3-240c139`` is that of commit ``6260067``. The commit in
its name added only the pin table, which the flow does not read. The layout
of ``wide4-65d0684`` is that of commit ``625d16a``; the bench patch that
followed changes no input of the flow. Its routed DEF (sha256 ``0e60fc67``)
was the same at 7 and at 8 threads.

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
     - ``wide4-65d0684`` (ns)
   * - segment stores' read into ``u_averager/store_word`` (128 endpoints)
     - +0.372
     - +0.645
     - +0.645
   * - correlator accumulate (``pilot0_read``, ``header_beat`` into
       ``g_acc[*]``)
     - +0.666
     - +0.724
     - +0.359
   * - despreader ``chips`` into ``sym_sum``, ``sym_x``
     - +0.493
     - +0.883
     - over +1.0
   * - pilot store's read into ``pilot0_read``, ``pilot1_read``
     - +0.591
     - +0.920
     - +0.920
   * - averager derotation (``term_real`` into ``derotated_*_round``)
     - +0.731
     - +0.785
     - +0.740

The nearest class was the SRAM reads, whose cause is the macros'
clock-to-output of 6.8 ns into a flip-flop at the pin edge, closed only by the
SRAM clock's lead. Release 3.0 leads by 0.4 ns at the fast corner in place of
0.3 ns, its own setting (design review I2), and the reads gained 0.27 to
0.33 ns at the slow corner. The larger lead also covers more of the macros'
input hold, so the tree stage placed 280 hold buffers in place of 512. The
despreader's and the correlator's classes moved with the tree stage's
repair. In ``wide4-65d0684`` that repair only sizes cells (section Stage
margins), so the correlator's accumulate, which the free repair had rebuilt,
is the nearest class after the tree at +0.359 ns. No RTL change was needed.
The class files of ``wide4-65d0684`` are
``runs/budget/release30_placed_wide4_classes.csv`` and ``_srams.csv``.

After detailed routing the first pass read -0.132 ns on the flow's
extraction, on the averager's phase table (``phase`` into
``cosine_digits``), where the wires of a 1.0 ns slew gained load. With the
signal wires above Metal1 (section Driver-pin loops) the same placement
routed at +0.414 ns, ``wide3-240c139`` at +0.406 ns and ``wide4-65d0684`` at
+0.510 ns, both with no ECO repair. The sign-off read +0.453 and +0.570 ns.

On ``wide4-65d0684``'s routed layout and the sign-off's extraction (``make
timing-budget-wide``) no class fails either. The nearest are the averager's
phase table into ``cosine_digits`` (+0.570 ns, 11 endpoints), the
correlator's accumulate (+0.590 ns) and the segment stores' read (+0.679 ns),
all cell delay with 0.01 to 0.14 ns of wire. The 31 classes below 1.0 ns are
in ``runs/budget/release30_routed_wide4_classes.csv``.

SRAMs
-----

.. list-table:: Each SRAM at both corners, ``wide4-65d0684``
   :header-rows: 1

   * - SRAM
     - corner
     - lead, placed / routed (ns)
     - read slack, placed / routed (ns)
     - input hold slack, placed / routed (ns)
   * - ``u_pilot``
     - slow
     - 0.848 / 0.924
     - +0.920 / +0.991
     - +0.342 / +0.399 at ``A_DIN[3]``
   * - ``u_pilot``
     - fast
     - 0.380 / 0.397
     - +4.910 / +4.933
     - +0.141 at ``A_ADDR[3]`` / +0.163 at ``A_DIN[3]``
   * - ``g_segment[0]``
     - slow
     - 0.666 / 0.697
     - +0.645 / +0.679
     - +0.210 at ``A_DIN[42]`` / +0.267 at ``A_DIN[41]``
   * - ``g_segment[0]``
     - fast
     - 0.310 / 0.318
     - +4.827 / +4.842
     - +0.104 at ``A_DIN[41]`` / +0.098 at ``A_DIN[15]``
   * - ``g_segment[1]``
     - slow
     - 0.861 / 0.874
     - +0.894 / +0.870
     - +0.315 at ``A_DIN[58]`` / +0.381 at ``A_ADDR[6]``
   * - ``g_segment[1]``
     - fast
     - 0.400 / 0.384
     - +4.914 / +4.883
     - +0.158 at ``A_DIN[58]`` / +0.087 at ``A_ADDR[6]``

The placed figures come from ``wide4-65d0684`` after the tree on the flow's
estimate (``runs/budget/release30_placed_wide4_srams.csv``), the routed ones
from its routed layout on the sign-off's extraction
(``release30_routed_wide4_srams.csv``). The fast corner's input hold, the
bound of design review I2, keeps at least +0.087 ns on every macro. The lead is the read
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
``wide3-240c139`` or ``wide4-65d0684``, and no neighbour was moved.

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

With release 2.3's bench alone, the sign-off's mutant draw on release 3.0's
RTL caught 29 of 30 and 20 of 20 in control logic (``wide1-8b3c4e1``,
``wide3-240c139``). The survivor was ``u_pilot.men`` stuck at 1 in the pilot
wrapper's ``men & ~scan_mode``. Release 3.0's bench patch (``wide/tb.patch``,
bench guide section Wide memories) writes pilot words around a core reset,
which catches it, and ``wide4-65d0684`` caught 30 of 30 and 20 of 20, with
100% of lines and branches. The patch also aims an abandoned pass at a held
second term, APB pilot reads and writes at the correlator's read, and a
solve whose coefficients put runs of ones at digit 1 of every part in both
lanes; a stuck-at planted by hand at digit 1 of each of the eight parts
fails that run. Digit 0's lowest input is a constant 0, so its run of ones
cannot occur (bench guide). The twelve runs take about 200 s in the
sign-off's simulator, against 155 s for release 2.3's bench, and the patch
adds 5.4% of simulated time.

Release 3.0 beside release 2.3
------------------------------

.. list-table:: Sign-off figures of ``fast2-9860cfb`` and ``wide4-65d0684``
   :header-rows: 1

   * - figure
     - 2.3
     - 3.0
   * - setup, ``func``, slow corner
     - +0.578 ns
     - +0.570 ns
   * - setup, ``shift``, slow corner
     - +2.629 ns
     - +2.534 ns
   * - hold, fast corner
     - +0.082 ns
     - +0.086 ns
   * - cells synthesized, placed
     - 37,730, 43,388
     - 37,603, 43,537
   * - standard-cell area, macro area
     - 685,332 um2, 409,498 um2
     - 684,208 um2, 379,925 um2
   * - die
     - 1,789.92 x 1,194.48 um (2,138,024 um2)
     - 1,774.56 x 1,183.14 um (2,099,553 um2)
   * - utilization, final
     - 54.6%
     - 54.1%
   * - wire length
     - 2,653,128 um
     - 2,687,498 um, none on Metal1
   * - static IR drop, worse rail
     - 0.060%
     - 0.079%
   * - RC correlation, median and 90th percentile
     - -2.7%, 11.7%
     - -4.2%, 14.2% over 6,666 nets
   * - power at the workload, whole run and stream window
     - 29.79 mW, 36.72 mW
     - 29.40 mW, 36.44 mW (goal at most 32.16 mW)
   * - spare groups, reach
     - 107, 134.9 um
     - 104, 132.9 um

``wide3-240c139`` read +0.453 ns in ``func`` and +1.384 ns in ``shift`` (on
``rst_n`` into ``u_correlator/header_done``); the tree's sizing-only repair
gave both back.

Stage margins
-------------

``make wide-stage-margins`` times every stage in both modes and compares
each endpoint with the final layout on the sign-off's extraction. Release
2.0's margins hold from detailed routing on in every run, and fail before
it.

.. list-table:: Worst setup loss against the final layout, ``func``
   :header-rows: 1

   * - stage
     - margin (ns)
     - ``wide3-240c139`` (ns)
     - ``wide4-65d0684`` (ns)
     - endpoints over in ``wide4-65d0684``
   * - global and detailed placement
     - 2.1
     - 2.537, ``u_output/out_beat[94]``
     - 2.309, ``u_apb_regs/u_access_gate`` enable
     - 1
   * - clock tree
     - 1.0
     - 1.343, ``u_averager/sine_digits[12]``
     - 1.169, ``u_averager/cosine_digits[12]``
     - 30
   * - global route
     - 1.4
     - 1.596, ``u_averager/cosine_digits[20]``
     - 1.463, ``u_apb_regs/apb_pready``
     - 1
   * - detailed route, finish, ECO
     - 0.1
     - 0.051
     - 0.034
     - 0

Two causes carried the losses of ``wide3-240c139``. The repair after the
tree reworked paths that already met: it took out 998 buffers and put in
731, and the output stage's ``advance``, which stands at x = 955 um drawn
west by its copies' logic, then reached the output buffer's select pins at
the east edge through 16 buffers in a row (8 after placement).
``u_output/out_beat[94]`` kept +1.754 ns at sign-off, against +4.789 ns in
release 2.3. The averager's phase-table decode (``phase`` into
``sine_digits`` and ``cosine_digits``) drives nets of 100 to 250 um that get
double spacing as long nets after global routing, and detailed routing made
them 1.5 to 2.8 times longer than their global routes (``_24831_``, 100.8 um
globally, 281 um routed), which doubled their capacitance.

Three attempts were made. Restricting the tree's repair to sizing
(``wide-ctsopt``, kept as ``cts_setup_repair_options`` in release 3.0's
settings) removed the first cause: ``out_beat[94]`` keeps its placement's
slack, and the routed slack rose from +0.406 to +0.510 ns. A lower placement
density (``wide-density36``) did not route. Routing the spaced nets globally
again (``wide-spacing``) brought global route within its margin but moved the
loss to detailed routing (0.455 ns over 0.1 ns at 87 endpoints) and cost
0.197 ns, so it was not kept. In ``wide4-65d0684`` the 30 endpoints over the
clock tree's margin are the phase-table registers, with +0.570 ns or more at
sign-off. The placement's one endpoint is the enable of the APB register
file's access clock gate, whose tree latency the ideal clocks before the
tree do not see, and the global route's one is ``apb_pready`` (1.463 ns).
The item stays open in ``tb/pending``. No margin was set anew, since the
calibration tables' rule needs three of release 3.0's own runs.

Runs on a clean clone
---------------------

On commit ``746e752``, which holds the record's row of ``wide4-65d0684``,
``make wide-signoff`` on a clean clone with an empty ``HOME`` rebuilt the
routed DEF byte for byte (sha256 ``0e60fc67``) and gave SIGNOFF PASS with 29
checks, the record compared (19 of 19). 17 of its 18 project steps passed,
and the stage-margin step failed on the open item. The clone stood apart
from the folder of locked limits, so ``lock`` was not applicable there;
``signoff lock`` passes in the project. ``.ci/run`` on a clean clone of the
same commit with an empty ``HOME`` passed 25 of 25 steps in 592 s. On commit
``65d0684``, whose flow and release 2.3 sources ``746e752`` keeps, ``make
fast-signoff`` on a clean clone rebuilt release 2.3's routed DEF as released
(``c0343eb9``) with SIGNOFF PASS and 21 of 21 steps, and the routed DEFs of
releases 1.0 (``515f040c``), 1.1 (``7c8250cc``), 2.0 (``63fa2ffc``), 2.1
(``57e30038``) and 2.2 (``bc3edeb6``) were rebuilt byte for byte. Only two
sign-offs ran side by side. No step was stopped by disk or memory; each
sign-off step left at most a few kilobytes of scratch, which it removed.

From the sign-off of ``wide4-65d0684`` (``build/signoff/xpic_l2_wide``)::

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=6.8421e+05 power_mw=29.398 setup_slack_ns=0.56987 hold_slack_ns=0.085515 ...
   SIGNOFF PASS xpic_l2_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked
-----------

The density rules and the kit's extra DRC rules were not run on release
3.0's layout, and there is no metal fill. The sequential equivalence of
release 3.0 with release 2.3 is not proved. The SRAM's minimum cycle time is
not in the kit's Liberty and was not checked.
