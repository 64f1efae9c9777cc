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
