Release 2.3 faster speed grade
==============================

Release 2.3 must close release 2.2 at 135 MHz (7.407 ns) at the slow corner,
with the same function at every port, outline, pins and straps. This record
starts with the timing budget of release 2.2's routed layout at the faster
clock, from which every fix was planned.

Budget of release 2.2 at 7.407 ns
---------------------------------

The budget times the routed layout that ``make lp-final`` rebuilt on commit
``9a984ee`` (its DEF is release 2.2's, sha256 ``bc3edeb6``) with release
2.3's constraints, ``constraints/fast/func.sdc`` and ``shift.sdc``, on the
sign-off's own extraction of that layout (``signoff run
signoff/xpic_l2_lp.toml --only parasitics``). Clocks are propagated and the
5% derates apply, as in the sign-off. The tables were written by::

   make timing-budget-lp

which runs ``checks/timing_budget.tcl`` for ``func`` and ``shift`` at the slow
corner and ``func`` at the fast corner, and then ``checks/timing_budget.py``.
The script groups each failing endpoint's worst path by launching register
group, capturing register group and unit, and splits the path into cell
delay (the launching flip-flop's clock-to-output included), wire delay and
clock skew (capture latency less launch latency). All 26 classes are in
``runs/budget/release22_classes.csv``, written by the script.

In ``func`` 282 endpoints fail, with a worst slack of -1.046 ns and a total of
-132.2 ns. In ``shift`` none fails. Every class is cell delay: the wires add
0.03 to 0.22 ns, and the skew takes 0.08 to 0.22 ns. The paths are chains of
ripple-carry adders behind the products and table look-ups, which synthesis
built because its own timing of the netlist found the 7.407 ns clock met with
0.08 ns to spare.

.. list-table:: Failing classes in ``func``, slow corner, grouped by unit
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - cell, wire, skew of the worst path (ns)
   * - canceller lanes, multiply stage: ``w0``, ``w1`` (estimator) and
       ``sym_x`` (despreader) into ``p0_*``, ``p1_*``
     - 82
     - -1.046
     - 7.612, 0.138, -0.154
   * - canceller lanes, round and saturate: ``p*`` into ``y*`` and
       ``out_clipped``
     - 8
     - -0.179
     - 6.818, 0.069, -0.140
   * - averager derotation: ``term_*``, ``sine``, ``cosine`` into
       ``derotated_*``
     - 23
     - -0.808
     - 7.501, 0.086, -0.131
   * - averager accumulate: ``stage_term`` into ``accumulator_*``
     - 45
     - -0.796
     - 7.507, 0.035, -0.137
   * - averager sine table: ``phase`` into ``sine``, ``cosine``
     - 7
     - -0.478
     - 7.161, 0.072, -0.149
   * - estimator multiply: ``operand_b`` into ``product``
     - 15
     - -0.756
     - 7.512, 0.029, -0.139
   * - estimator accumulate and divide: ``step`` into ``acc``, ``acc``
       into ``skips``
     - 57
     - -0.608
     - 7.334, 0.045, -0.097
   * - correlator accumulate: ``header_beat``, ``word_stage`` into
       ``g_acc.acc_*``
     - 27
     - -0.718
     - 7.371, 0.044, -0.166
   * - despreader: ``sym_x``, ``chips``, ``chips_flip`` into ``sym_x``
     - 5
     - -0.510
     - 6.760, 0.515, -0.138

No path of the APB domain, no port and no crossing fails. The gating checks of
the clock gates pass, the nearest being the lane gates' enables built on
``advance``.

SRAM read paths
~~~~~~~~~~~~~~~

Each SRAM output goes straight into a flip-flop, and the slow clock-to-output
(6.62 to 6.84 ns with the 5% derate) closes only through the SRAM clock's
lead over the flip-flops. The lead is the flip-flops' clock arrival less the
macro's, from the same reports (``runs/budget`` holds no copy; ``make
timing-budget-lp`` writes ``srams.csv``).

.. list-table:: SRAM reads of release 2.2 at 7.407 ns
   :header-rows: 1

   * - SRAM
     - worst setup slack, slow (ns)
     - lead at slow (ns)
     - lead at fast (ns)
   * - pilot store 0
     - +0.755
     - 0.473 to 0.497
     - 0.194 to 0.207
   * - pilot store 1
     - +1.028
     - 0.856 to 0.891
     - 0.347 to 0.363
   * - segment store 0
     - +0.635
     - 0.553 to 0.577
     - 0.271 to 0.288
   * - segment store 1
     - +0.687
     - 0.559 to 0.584
     - 0.246 to 0.268
   * - segment store 2
     - +0.926
     - 0.906 to 0.932
     - 0.397 to 0.411
   * - segment store 3
     - +0.660
     - 0.550 to 0.565
     - 0.243 to 0.254

The reads keep 0.635 ns at 7.407 ns with the leads of release 2.2, so they
need no change, and the clock tree keeps the leads that the input hold of
design review R10 asks for.

Planned fixes
~~~~~~~~~~~~~

Each class needs about 1.1 ns more than the layout gives, and the
utilization bars leave about 38,000 um2 of cells at placement (54%) and
51,000 um2 at the end (56%) beyond release 2.2.

.. list-table:: Fixes planned from the budget
   :header-rows: 1

   * - fix
     - classes
     - expected gain (ns)
     - expected area (um2)
   * - the lanes' complex multiply split between the multiply stage and the
       round-and-saturate stage, partial products registered
     - lanes, both stages
     - 1.3
     - 15,000 (about 240 scan flip-flops)
   * - copies of ``w0`` and ``w1`` for lane 1, so each coefficient bit drives
       one lane
     - lanes, multiply stage
     - 0.3
     - 4,100
   * - the averager's derotation and accumulate split or precomputed inside
       their stages, the table address registered one step earlier
     - averager
     - 1.0
     - 3,000
   * - the estimator's multiply split, its step decode precomputed
     - estimator
     - 1.0
     - 3,000
   * - the correlator's accumulate controls precomputed
     - correlator
     - 0.8
     - 1,000
   * - copies of ``advance`` for the despreader and each lane (design review
       H3)
     - gate enables
     - 0.2
     - 200
   * - synthesis builds the logic for a 6.6 ns clock, which turns the ripple
       adders into faster ones
     - all
     - 1.0
     - 20,000

Judging the fixes
-----------------

Each fix was judged by the synthesis timer first: the whole design
synthesized, and its netlist timed at 7.407 ns with ideal clocks and wires by
fan-out. On release 2.2's RTL that timer reads -0.780 ns where the routed
layout reads -1.046 ns, so it reads about 0.3 ns more slack than the layout
keeps, and it ranks the classes in the same order. A change to one unit moves
unchanged classes by up to about 0.25 ns, because synthesis draws its cells
anew, so each figure below is one build and small differences are noise.

Synthesis itself was the first cause. Its own estimate found 7.407 ns met
with 0.08 ns to spare, so it built every adder as a ripple-carry chain, the
cheapest form that it believed fast enough. A trial on a 27-bit adder alone
showed that it builds a fast adder when the clock asks for one. Building the
logic for a shorter clock moves every class at once:

.. list-table:: Release 2.2's RTL built for other clocks, timed at 7.407 ns by the synthesis timer
   :header-rows: 1

   * - synthesis clock
     - worst logic slack (ns)
     - area with macros (um2)
   * - 7.407 ns (release 2.2's way)
     - -0.780
     - 932,456
   * - 7.407 ns, effort high
     - -0.842
     - 929,668
   * - 7.407 ns, goal speed
     - -0.702
     - 955,134
   * - 6.6 ns
     - -0.003
     - 939,978
   * - 6.0 ns
     - +0.704
     - 954,191

At 6.0 ns the SRAM read paths, whose clock-to-output alone is 6.45 ns without
the SRAM clock's lead, stop the synthesis estimate, so 6.6 ns was taken: it
gains most of the speed for 7,500 um2. Release 2.2's RTL built so and laid out
with release 2.2's settings (run ``exp-66``, with the flow files of commit ``a713e2f``) reached
+0.009 ns at the ECO stage by the flow's own extraction, with 53.8% of the
core. That shows the synthesis clock alone nearly closes the block, with no
margin, so the RTL fixes below were still made, each at its class's cause.

.. list-table:: Fixes, each against the slack of its class by the synthesis timer, built for 6.6 ns
   :header-rows: 1

   * - fix
     - class
     - before (ns)
     - after (ns)
     - area added (um2)
   * - lanes: carry-save pair registered in the multiply stage, prefix adder
       in the round-and-saturate stage
     - lane multiply, lane round and saturate
     - +0.117, +0.400
     - +0.781, over +1.0
     - +1,100 (16 flip-flops fewer)
   * - copies of ``w0`` and ``w1`` for lane 1
     - lane multiply
     - +0.078
     - -0.072 (noise); halves each bit's load for routing
     - +3,600 (64 flip-flops)
   * - copies of ``advance`` for the despreader and each lane
     - gate enables
     - no class below 1.0 ns
     - no change by this timer; a placement fix
     - about 200 (3 flip-flops)
   * - despreader: ``sym_sum``, a copy of lane 0's symbol for the running sum
     - ``sym_x`` into ``sym_x``
     - over +1.0
     - over +1.0; takes load off ``sym_x``
     - +4,500 (52 flip-flops)
   * - averager: table address from its own flip-flop, phasor as radix-4
       digits
     - sine table
     - +0.22, +0.38
     - +1.38
     - with the next two rows, +8,700 (60 flip-flops)
   * - averager: derotation as a carry-save tree, pair resolved in the
       accumulate stage
     - derotation
     - +0.04
     - +0.29
     -
   * - averager: one-hot accumulator select
     - accumulate
     - +0.55
     - +1.59
     -
   * - estimator: radix-4 multiply kept as sum and carry
     - multiply
     - -0.003
     - +0.92
     - with the next row, +7,100 (44 flip-flops)
   * - estimator: divide controls registered a step early, floor compare as
       a tree
     - accumulate and divide, skip count
     - +0.37, +0.76
     - +0.65, +1.74
     -

The lanes and the averager and estimator were each measured with the other
units as in release 2.2, and the whole patch together reads: worst logic class
the correlator's accumulate at +0.127 ns, every other class +0.59 ns or more,
area 962,020 um2 with the macros. A precomputed correlator select (I+Q and
I-Q in the last delay stage, a one-hot beat select) was tried and cost
2,100 um2 for no measurable gain (-0.20 to -0.58 ns in the 7.407 ns build,
+0.30 to +0.27 ns in the 6.6 ns build), so it was left out: the correlator's
class is closed by the synthesis clock alone. Registering the four real
products of each lane instead of a carry-save pair left the multiply stage at
-0.95 ns, and splitting the symbol at bit 6 at -1.1 ns, in the 7.407 ns build,
so both were dropped. No release 2.2 gate was late at the start of a failing
class (design review H4), so every gate of release 2.2 stays.

The hand-written trees carry ``keep`` attributes on their digit nets and
levels: without them synthesis rebuilt them into slower chains, and the lane
multiply lost 0.5 to 0.8 ns.

Function check
--------------

``make fast-lockstep`` runs release 2.2's and 2.3's RTL side by side on the
twelve bench runs of release 2.3's design file and eleven random runs, with
every output compared at each edge of both clocks: 23 of 23 runs agree,
3,248,103 ``clk`` and 1,412,267 ``apb_pclk`` edges. ``make
fast-lockstep-fault`` plants the retiming fault that the plan names, the lane
register ``partial_y0_re_sum`` loaded a cycle late, and all 23 runs catch it.
Most catch it through unknown bits, because the late register still holds
unreset data at the first symbol after a reset.

``make fast-equivalence-release`` proves release 2.3's synthesized netlist
against release 2.2's RTL with the same job as release 2.2's proof. It ended
undecided after its 1,200 s budget (exit 2): 1,101 registers have no partner
in release 2.2, which has no carry-save pairs, and the search found no
relation between them. A combinational proof of the old and new lane
arithmetic alone also ran out of its 1,800 s budget with 52 points open. The
function check therefore rests on the lock-step simulation and the bench.

The mutant draw on release 2.3's RTL caught 28 of 30 and 20 of 20 in control
logic (run ``fast1-65256d2``). One survivor is in new logic,
``'~bits[2*j+2]' stuck at 1`` in lane 1's coefficient digits. In the drawn
netlist it is one net, bit 9 of lane 1's ``w0`` copy, so digit 4 becomes -2 in
place of 0 when bits 9 to 7 of the real part are all ones. The other is release
2.2's ``~seg_wr_valid`` survivor. No bench run checked a lane with such a
coefficient: every released case is generated with a coupling of
0.2 e^(j0.7), so ``W0``'s real part at spreading factor 1 lies between 2,500 and
2,513, and ``fullscale``, whose coupling differs, runs at spreading factor 4,
where lane 1 carries nothing. The same stuck-at written by hand into digits 1
to 7 of every coefficient part of both lanes (56 copies) passed all twelve
runs in 31 copies. The bench
patch ``speed/tb.patch`` adds case ``negative`` to the ``fullscale`` run,
written by the case generator, whose solves put every part of ``W0`` and
``W1`` between -8 and -1, so bits 15 to 3 of each part are ones and every
digit recoder of both lanes meets runs of ones. The run fails when the case
ends with other coefficients. With it, ``fullscale`` catches the survivor
(lane 1's y0 I reads 0xE65 where 0xE58 is expected, on every beat after the
solve) and all 48 hand-written copies in digits 2 to 7; the digit-1 copies are
caught by ``carrier``, ``guards`` or ``workload``. Digit 0 never sees three
ones, and digit 1 sees them only where the cases' noise puts them. The case
adds 176 us of simulated time to ``fullscale``, and the workload's window is
unchanged.

Layout
------

Release 2.3 is laid out with release 2.2's settings (``flow/settings_fast.tcl``
repeats them) from its synthesis for 6.6 ns: the same outline, SRAM rows,
pins, grid, lane stripes, placement density of 0.40 and spare tiles of 140 um.

.. list-table:: Stages of run ``fast1-65256d2``, the flow's own timing at 7.407 ns
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - utilization
   * - global placement
     - -0.030 (ideal clocks, before the tree)
     - 52.0%
   * - detailed placement
     - +0.098 (ideal clocks)
     - 53.5%
   * - clock tree
     - +0.646
     - 54.6%, 365 hold buffers
   * - global route
     - +0.660, no overflow
     - 54.6%
   * - ECO stage
     - +0.498
     - 54.6%

The sign-off of ``fast1-65256d2`` gave SIGNOFF PASS with 29 checks, but its
stage-margin step failed: 64 endpoints in ``func`` lost more than the routed
stages' 0.1 ns between detailed routing and the final layout, the worst
``u_apb_regs/apb_prdata[4]`` with 0.639 ns. Their slack was lost in the ECO
stage, which routed three looped nets again (``_26828_``, ``_28397_``,
``_31092_``, each a driver's Metal1 pin closed into a ring of redundant wire).
That route moved neighbouring wires, and the double-spaced long net from
``_47931_`` to ``apb_prdata[4]`` went from 0.07 to 0.10 pF, so its driver's
delay grew from 0.61 to 0.82 ns. A loop is neither an open nor a short, and
release 1.0 keeps its own, so release 2.3's settings keep them
(``reroute_loops 0``). Run ``fast2-9860cfb`` is the same flow with that
setting: every stage up to the ECO stage is unchanged, the ECO stage routes
nothing, and the stage margins hold.

.. list-table:: Worst setup loss against the final layout on the sign-off's extraction, ``fast2-9860cfb``
   :header-rows: 1

   * - stage
     - margin (ns)
     - worst loss, ``func`` / ``shift`` (ns)
     - endpoint
   * - global and detailed placement
     - 2.1
     - 1.885 / 1.882
     - ``u_input/entry1[48]``
   * - clock tree
     - 1.0
     - 0.820 / 0.820
     - ``u_averager/sine_digits[1]``
   * - global route
     - 1.4
     - 1.275 / 1.275
     - ``u_averager/term_imag[6]``
   * - detailed route, finish, ECO
     - 0.1
     - 0.022 / 0.026
     - ``u_averager/term_imag[12]``, ``scan_out[3]``

The margins are release 2.0's and were not changed. They rest on this one run
of release 2.3, and the headroom at global route (0.125 ns) and at the clock
tree (0.180 ns) is thin.

Result
------

Run ``fast2-9860cfb`` is ``make fast-signoff-run SIGNOFF_FLAGS=--record`` on
the layout that ``make fast-final`` built on commit ``9860cfb``. It gave
SIGNOFF PASS with 29 checks, the power, die-area, latency and throughput
goals among them::

   PASS  slack        30 of 30 items passed
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=29.793 period_ns=7.407 setup_slack_ns=0.5778 hold_slack_ns=0.082448 ...
   SIGNOFF PASS xpic_l2_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Releases 2.2 (``lp7-f764f2d``) and 2.3 (``fast2-9860cfb``)
   :header-rows: 1

   * - figure
     - 2.2, 115 MHz
     - 2.3, 135 MHz
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.242 / +4.439 ns
     - +0.578 / +2.629 ns
   * - hold slack, fast corner
     - +0.071 ns
     - +0.082 ns
   * - cells synthesized, placed
     - 36,271, 42,884
     - 37,730, 43,388
   * - flip-flops on the chains
     - 4,383
     - 4,590
   * - standard-cell area, utilization
     - 662,042 um2, 53.4%
     - 685,332 um2, 54.6%
   * - wire length
     - 2,839,329 um
     - 2,653,128 um
   * - static IR drop, worse rail
     - 0.063% (0.755 mV)
     - 0.060% (0.723 mV)
   * - RC correlation, median and 90th percentile
     - -4.3%, 13.3%
     - -2.7%, 11.7%
   * - spare groups, reach
     - 107, 137.0 um
     - 107, 134.9 um

The worst setup path at 7.407 ns runs from ``u_correlator/header_beat[0]`` to
``u_correlator/g_acc[3].acc_real[17]``, the class that no RTL fix took.

.. list-table:: SRAM clock lead over the flip-flops, release 2.3 (``make timing-budget-fast``)
   :header-rows: 1

   * - SRAM
     - read slack, slow (ns)
     - lead at slow (ns)
     - lead at fast (ns)
   * - pilot store 0
     - +0.770
     - 0.510 to 0.534
     - 0.229 to 0.239
   * - pilot store 1
     - +0.760
     - 0.439 to 0.484
     - 0.183 to 0.201
   * - segment store 0
     - +0.733
     - 0.619 to 0.631
     - 0.282 to 0.289
   * - segment store 1
     - +0.679
     - 0.565 to 0.600
     - 0.258 to 0.279
   * - segment store 2
     - +0.718
     - 0.614 to 0.637
     - 0.278 to 0.285
   * - segment store 3
     - +0.716
     - 0.596 to 0.620
     - 0.259 to 0.274

Every class of the budget now has slack; ``runs/budget/release23_classes.csv``
lists the 27 classes within 1.0 ns of failing, written by ``make
timing-budget-fast``. The lanes' multiply stage keeps +0.650 ns, the
averager's derotation +0.740 ns and the estimator's accumulate +0.808 ns.

Power
~~~~~

The power check runs at the sign-off's typical corner with the activity of
the workload run of release 2.3's bench, clocked at 7.407 ns by its design
file (design review H1). The workload's stimulus in cycles is release 2.2's,
so its window in ns moves with the clock, except the pilot loading at the
start, which the 50 MHz APB clock paces.

.. list-table:: Power at the workload, releases 2.2 and 2.3 (mW)
   :header-rows: 1

   * - window
     - 2.2 at 8.695 ns (``lp7-f764f2d``)
     - 2.2 scaled to 135 MHz
     - 2.3 at 7.407 ns
   * - whole workload run (the locked figure)
     - 24.387, 0 to 348,883 ns
     - 28.63
     - 29.793, 0 to 302,443 ns (``fast2-9860cfb``)
   * - stream window
     - 29.916, 104,163 to 347,723 ns
     - 35.12
     - 36.720, 93,843 to 301,324 ns (``release23-c906955``)

The scaled column is release 2.2's figure times 135 / 115, which holds only
for the switching part. Release 2.3 draws 1.2 mW more than that over the whole
run and 1.6 mW more over the stream window, from its 3.5% more cell area and
the registers it adds (the carry-save pairs, the coefficient, ``advance`` and
symbol copies, 207 flip-flops in all). The goal of 32.16 mW holds with
2.4 mW to spare. Every release 2.2 gate stays, so no saving was lost
(design review H4).

.. list-table:: Power by kind, ``fast2-9860cfb`` (mW), from ``make power-budget``
   :header-rows: 1

   * - clock
     - sequential
     - combinational
     - macro
   * - 7.107
     - 15.389
     - 7.048
     - 0.249

The budget script counts arithmetic from its list of release 2.2's
arithmetic registers, so the lanes' carry-save pairs and the averager's and
estimator's new registers are counted as other logic in release 2.3's unit
table.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on release 2.2's layout and once on
release 2.3's, one after the other, each with a scratch copy of its
configuration that sets ``extra_rules = true`` and runs ``--only drc`` in a
folder of its own (record "Extra DRC rules" gives the method).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time, peak memory
   * - ``extra-drc-l2-lp``
     - release 2.2, rebuilt by ``make lp-final`` on ``9a984ee`` (routed DEF
       sha256 ``bc3edeb6``, as released)
     - 862 KLayout rules
     - 0
     - 1,293 s, 2.9 GB
   * - ``extra-drc-l2-fast``
     - release 2.3 of ``fast2-9860cfb`` (routed DEF sha256 ``c0343eb9``)
     - 862 KLayout rules
     - 0
     - 1,110 s, 2.8 GB

The density rules were not run, and there is no metal fill.
