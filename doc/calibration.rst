XPIC flow calibration tables
============================

The flow estimates wire capacitance from one value per routing layer, and each
stage of the flow has a written setup margin. Both are calibrated against the
sign-off on the routed XPIC layout, and both hold on the signed-off run
``final-631c34c`` (commit ``631c34c``). You can start the next block on IHP
SG13G2 from these tables, provided that it keeps the routing rules listed
below, and you must measure them again on its own first routed layout.

Wire capacitance per layer
--------------------------

The values are the slow-corner capacitance that ``flow/tech/make_tech.py``
writes into the technology set-up. They were fitted by least squares, by
relative error, to the sign-off's slow extraction of run ``rc-layout``
(record "RC correlation"), and checked on every later layout.

.. list-table:: Per-layer capacitance and its error on run ``final-631c34c``
   :header-rows: 1

   * - layer
     - flow value (fF/um)
     - refit on this run (fF/um)
     - routed wire (um)
     - nets
     - median error
     - 90th percentile
   * - Metal1
     - 0.1301
     - 0.1303
     - 49,288
     - 10
     - +8.4%
     - 11.0%
   * - Metal2
     - 0.1401
     - 0.1395
     - 183,862
     - 76
     - +5.9%
     - 14.2%
   * - Metal3
     - 0.1254
     - 0.1266
     - 283,290
     - 321
     - +0.9%
     - 13.5%
   * - Metal4
     - 0.1240
     - 0.1244
     - 352,706
     - 547
     - +1.6%
     - 12.9%
   * - Metal5
     - 0.1170
     - 0.1177
     - 352,691
     - 549
     - +0.8%
     - 12.8%
   * - all nets over 100 um
     -
     -
     -
     - 5,212
     - -0.9%
     - 12.6%

A layer's row counts the nets with 60% or more of their wire on that layer.
The error is (estimate - extracted) / extracted. The requirements ask for the
median within 10% and nine nets in ten within 20%, and the table meets both.
Resistance per layer is the technology LEF's and was not correlated.

.. list-table:: Error by place and by crowding on run ``final-631c34c``
   :header-rows: 1

   * - group
     - nets
     - median error
     - 90th percentile
     - extracted (fF/um)
   * - port nets
     - 0
     -
     -
     -
   * - over an SRAM (Metal5)
     - 3
     - +20.2%
     - 25.8%
     - 0.1006
   * - pin-edge strips of the SRAMs
     - 106
     - +6.3%
     - 13.2%
     - 0.1179
   * - logic band
     - 5,103
     - -1.1%
     - 12.5%
     - 0.1273
   * - next track free along 95% or more of the wire
     - 5,119
     - -0.8%
     - 12.0%
     - 0.1269
   * - next track taken along 5 to 25% of the wire
     - 93
     - -17.9%
     - 23.6%
     - 0.1550

The values hold only with the routing rules that made the environment of a
long wire uniform:

- port buffers in the core row beside their pins, so that no port net is a
  long lone wire;
- global placement at the logic band's own density (0.42 here);
- double spacing, for the detailed router, on every net whose global route is
  longer than 100 um;
- Metal5 supply straps over the logic as well as over the SRAMs.

Without them the same kind of fit missed the 90th percentile, at 27.2% (run
``rc-fit-54``), because crowded buses extract up to twice the capacitance per
micron of lone wires.

Stage setup margins
-------------------

Each stage's margin is the most setup slack that any endpoint may lose between
that stage and the final layout timed on the sign-off's extraction, in the
sign-off's own modes. ``make stage-margins`` checks it, and the margins are in
``flow/stage_margins.csv``.

.. list-table:: Stage margins, and the worst loss on release 1.0 and the derivative
   :header-rows: 1

   * - stage
     - margin
     - worst loss over the three runs
     - endpoint
     - worst loss on ``final-631c34c``
     - worst loss on ``l2-46f884d``, ``func`` / ``shift``
     - headroom on ``l2-46f884d``
   * - place_global
     - 2.1 ns
     - 1.653 ns
     - canceller lane 0 clock gate enable
     - 1.563 ns
     - 1.730 / 1.694 ns (estimator parts clock gate enable)
     - 0.370 ns
   * - place_detail
     - 2.1 ns
     - 1.640 ns
     - canceller lane 0 clock gate enable
     - 1.550 ns
     - 1.701 / 1.700 ns (estimator parts clock gate enable)
     - 0.400 ns
   * - cts
     - 1.0 ns
     - 0.736 ns
     - ``u_averager/term_real[1]``
     - 0.729 ns
     - 0.808 / 0.808 ns (``u_averager/seg_addr[8]``)
     - 0.192 ns
   * - route_global
     - 1.4 ns
     - 1.071 ns
     - ``u_averager/term_real[1]``
     - 0.946 ns
     - 1.182 / 1.317 ns (``u_estimator/w1[6]``)
     - 0.083 ns
   * - route_detail, finish
     - 0.1 ns
     - 0.060 ns
     - averager term registers
     - 0.027 ns
     - 0.084 / 0.041 ns (``u_averager/slot_mask[24]`` in ``func``)
     - 0.016 ns
   * - eco
     - 0.1 ns
     - 0.060 ns
     - averager term registers
     - 0.027 ns
     - 0.034 / 0.034 ns (``u_averager/term_imag[13]``)
     - 0.066 ns

The margins are the worst loss over runs ``margins-85f8034``, ``int-b70002a``
and ``final-c164b34`` plus a quarter, rounded up to 0.1 ns, and the same in
``func`` and ``shift``. Taken over all six runs that timed their stages (also
``final-fdee574``, ``final-631c34c`` and ``release-31275fd``), the worst
losses give the same margins. The target is that no endpoint loses more than its
stage's margin, and ``final-631c34c``, which they were not taken from, meets
it in both modes at every stage. Before the clock tree the loss is the tree's
latency, which ideal clocks do not show. From the tree to global route it is
mostly the detours of the detailed router around double-spaced nets, which the
global router does not see. After routing only the difference between the
flow's extraction and the sign-off's remains. Hold and the fast corner are not
covered by these margins.

The derivative runs the same margins (``flow/stage_margins.csv``), and
``make l2-stage-margins`` holds its layout to them. Its worst losses, from
the one run ``l2-46f884d``, are larger than release 1.0's at every stage up
to detailed routing, since the two-lane logic band is wider and the placer
moves the estimator's and averager's registers further between stages. The
headroom is the margin less the larger loss of the two modes. It is thin at
global route (0.083 ns in ``shift``) and after detailed routing (0.016 ns in
``func``). The rule that set the margins, the worst loss plus a quarter
rounded up to 0.1 ns, would give the derivative 2.2, 2.2, 1.1, 1.7 and
0.2 ns up to the finish stage. The margins were not changed for it, because
they rest on one derivative run, and a later run that loses more than a
margin fails ``make l2-stage-margins``.

Release 2.1's metal-only stage extracts its own wires as the routed stages
do, so it takes their margin of 0.1 ns (``flow/metal_margins.csv``). Run
``hold-8a0f8cf`` lost at most 0.034 ns in both modes, at
``u_averager/term_imag[13]``, as release 2.0's ECO stage did, since the
change leaves every other wire where it was. The margin rests on that one run.

Release 2.2 runs the same margins. Its layout ``lp7-f764f2d`` lost at most
1.871 ns at global placement (the gate enable of phase table entry 12),
1.941 ns at detailed placement, 0.866 ns at the clock tree and 0.037 ns from
detailed routing on, all within their margins, but 1.409 ns at global route
at ``u_apb_regs/core_rdata[11]``, 9 ps over the 1.4 ns margin, on a path whose
``a22oi_1`` drives a net that detailed routing made 55 fF heavier. The new
clock gates add endpoints that lose the tree's latency below each gate before
the tree is built, so the placement stages have less headroom than in
release 2.0 (0.159 ns). The margins were not widened, and the miss is listed
as open (run record "Release 2.2 power recovery", section Stage margins).

Release 2.3 runs the same margins at 7.407 ns. Its layout ``fast2-9860cfb``
lost at most 1.885 ns at global and detailed placement (``u_input/entry1[48]``),
0.820 ns at the clock tree (``u_averager/sine_digits[1]``), 1.275 ns at global
route (``u_averager/term_imag[6]``) and 0.026 ns from detailed routing on, all
within their margins, with 0.125 ns of headroom at global route and 0.180 ns
at the clock tree. Its first layout, ``fast1-65256d2``, lost up to 0.639 ns
after detailed routing, because its ECO stage routed three looped nets again
and moved a neighbouring long net; release 2.3 keeps those loops (run record
"Release 2.3 faster speed grade", section Layout). No margin was set anew for
release 2.3, since the calibration tables' rule needs three of its own runs.
The wire capacitance per layer holds on its layout: median -2.7% and 11.7% for
nine nets in ten over 7,000 routed nets over 100 um.

Release 3.0 runs the same margins on its own outline. Its layout
``wide4-65d0684`` lost 0.034 ns from detailed routing on, within the margin,
but 2.309 ns at placement, 1.169 ns at the clock tree and 1.463 ns at global
route, over it; ``wide3-240c139`` lost 2.537, 1.343 and 1.596 ns. The
causes and three attempts are in the run record "Release 3.0 three wide
SRAMs", section Stage margins, and the miss is listed as open. No margin was
set anew, since the rule needs three of release 3.0's own runs and two have
the flow that it keeps. The wire capacitance per layer holds on its layout:
median -4.2% and 14.2% for nine nets in ten over 6,666 routed nets over 100
um, with no signal wire on Metal1.

Clock latency before the tree
-----------------------------

Release 3.1 times its placement stages with an expected latency on every
clock gate and SRAM clock pin (specification, section Predictable stages
(release 3.1)). The rule was derived on release 3.0's routed layout
``wide4-65d0684``, timed at the slow corner on the sign-off's extraction,
where the flip-flops of ``clk`` (4,350) arrive at 1.604 ns on average and
those of ``apb_pclk`` (198) at 1.087 ns. The path from the ``clk`` port to a
flip-flop passes 8 buffer levels, so one level of the tree costs 0.20 ns.

.. list-table:: Clock gates of release 3.0, lead of the gate's clock pin over the mean flip-flop arrival of its clock
   :header-rows: 1

   * - sinks
     - gates
     - measured lead (ns)
     - rule, 0.20 ns x (1 + log8 N)
   * - 16
     - 35
     - 0.37 to 0.53
     - 0.47
   * - 32
     - 3
     - 0.47 to 0.49
     - 0.53
   * - 42 to 54
     - 8
     - 0.54 to 0.60
     - 0.56 to 0.58
   * - 64
     - 3
     - 0.67 to 0.73
     - 0.60
   * - 80 to 144
     - 4
     - 0.65 to 0.84
     - 0.62 to 0.68
   * - 207 to 528
     - 4
     - 0.71 to 0.88
     - 0.71 to 0.80

Over the 57 gates the rule misses the measured lead by -0.16 to +0.10 ns
(0.05 ns rms). A least-squares fit of the form a + b log8 N gives a = 0.21
and b = 0.21 ns, so the rule keeps the tree's own delay per level for both
terms, and no constant is fitted to a gate or an endpoint.

The SRAM clocks lead by the clock tree stage's aim at the fast corner (0.4
ns in release 3.0's settings), which the slower cells stretch at the slow
corner by the ratio of the mean flip-flop arrivals of the two corners, 1.556
against 0.707 ns after release 3.0's tree, or 2.2. The rule gives 0.88 ns for
each macro, against routed leads of 0.81 ns (segment store 0), 1.00 ns
(segment store 1) and 1.07 ns (pilot store) in ``wide4-65d0684``. The two
macros that take their clock near the root lead by more than the rule, so
their address and data endpoints can lose up to 0.19 ns at placement.
