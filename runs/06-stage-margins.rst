Stage setup margins
===================

The requirements ask for a written setup margin per stage, such that no
endpoint loses more setup slack than that margin between the stage and
routed, extracted timing. Every stage from global placement on is timed again
after it has run, on its own database and slow-corner parasitics, in both
sign-off modes (``func`` and ``shift``), and ``make stage-margins`` compares
each endpoint with the reference. The reference is the final layout (the ECO
stage's database) on the sign-off's own slow extraction, the SPEF that ``make
rc-correlation`` also uses. The margins are in ``flow/stage_margins.csv``, one
for each stage and mode.

Cause
-----

The first margins (2.9 ns after global placement, 3.3 ns after detailed
placement) came from the flow's own reading of the constraints. The flow
leaves ``scan_en`` and ``scan_mode`` free so that shift paths get hold repair,
and so it times them at the functional clock. The sign-off holds both at 0 in
``func`` and times the shift paths at 40 ns in ``shift``. The largest losses
were on scan enable and scan data pins, paths that the sign-off never times at
8.695 ns, and a margin of a third of the period guided nothing. The reference
was the flow's own extraction at the finish stage, and the detailed route
stage timed on the global-route estimate, so it lost exactly what global
routing lost.

Fix
---

Each stage now keeps its parasitics: the placement estimate after global
placement, detailed placement and the clock tree, the global-route estimate
after global routing, and from detailed routing on the flow's own extraction
with the kit's rules, scaled 12% up for the slow corner as at the finish
stage. ``flow/stage_timing.tcl`` reads one stage's database and SPEF with the
slow libraries only, reads the mode's SDC as the sign-off does (no
``test_pins_free``, ``clock_tree_built`` and propagated clocks from the tree
on, ideal clocks before it) and writes every setup endpoint's worst slack to
``endpoint_slack_func.csv`` and ``endpoint_slack_shift.csv`` in the stage's
folder. It fails on a missing SPEF, on a SPEF that annotates fewer than 90% of
the drivers, on any constraint name that matches nothing and when no endpoint
is timed. The stages' own reports and repair are unchanged.

The timing runs are targets of their own, rebuilt by content stamps, and
``make stage-margins`` depends on them and on the sign-off SPEF. CI, which
stops after detailed placement, runs none of them. Writing the SPEF adds
about 0.1 s to each placement stage. All 16 timing runs take 25 s at four
threads, and the sign-off extraction 90 s.

``checks/stage_margins.py`` compares every stage and mode with the reference
per endpoint. It fails when an endpoint loses more than the margin, when a
reference endpoint is missing at a stage without a listed reason, or when a
file is missing, empty or has a line that it cannot read. Global placement
runs before the scan chains are stitched, and it lacks the 3,356 scan data
pins and, in ``shift``, the 8 scan outputs. This is the one listed reason, and
no other stage lacks or adds an endpoint. You can take the margins over
several runs with ``--runs DIR1 DIR2 ...``, each folder with its own
``reference/``. The check then prints the worst loss for each stage and mode
over all of them, and the margin that it gives.

Run ``margins-85f8034``
-----------------------

The flow ran from synthesis to GDS at commit ``85f8034`` with four threads
(``make final``), then ``make stage-margins``, which ran the sign-off's
parasitics step and every timing run. Setup WNS of the final layout is
+1.137 ns on the flow's extraction and +1.198 ns on the sign-off's, hold
+0.085 ns.

::

   reference func: endpoint slack: 7050 endpoints in build/xpic/reference/endpoint_slack_func.csv
   reference shift: endpoint slack: 6822 endpoints in build/xpic/reference/endpoint_slack_shift.csv
   route_detail: setup slow (extracted): WNS 1.137 ns, TNS 0.000 ns
   stage_margins: build/xpic: place_global func  worst loss 1.333 ns at u_pilot1/u_macro/A_ADDR[5], 3694 endpoints compared, margin 1.70 ns, 0 over
     place_global func: 3356 reference endpoints not yet present (scan data pins, tied until the chains are stitched)
   PASS stage_margins: 14 stages and modes within their margins in 1 runs

Each margin is the worst loss of this run plus a quarter, rounded up to
0.1 ns. The modes lose the same on the same registers from the clock tree on,
and differ only while clocks are ideal.

.. list-table::
   :header-rows: 1

   * - stage
     - before, one reading
     - worst loss, ``func``
     - worst loss, ``shift``
     - margin, ``func`` / ``shift``
     - where
   * - place_global
     - 2.9 ns
     - 1.333 ns
     - 1.279 ns
     - 1.7 / 1.6 ns
     - SRAM address pins (``func``), clock gate enables (``shift``)
   * - place_detail
     - 3.3 ns
     - 1.320 ns
     - 1.266 ns
     - 1.7 / 1.6 ns
     - as place_global
   * - cts
     - 0.6 ns
     - 0.407 ns
     - 0.407 ns
     - 0.6 / 0.6 ns
     - averager sine registers
   * - route_global
     - 1.0 ns
     - 0.495 ns
     - 0.495 ns
     - 0.7 / 0.7 ns
     - averager phase registers
   * - route_detail
     - 1.0 ns
     - 0.060 ns
     - 0.060 ns
     - 0.1 / 0.1 ns
     - averager term registers
   * - finish
     - none
     - 0.060 ns
     - 0.060 ns
     - 0.1 / 0.1 ns
     - as route_detail
   * - eco
     - none
     - 0.060 ns
     - 0.060 ns
     - 0.1 / 0.1 ns
     - as route_detail

The placement margins are set by the clock tree that ideal clocks do not
show. The SRAMs are clocked 0.68 to 0.82 ns ahead of the flip-flops at the
slow corner, which the address paths lose, and the clock gates sit near the
root of the tree, so their enables lose most of its latency. From detailed
routing on, what is left is the difference between the flow's extraction and
the sign-off's.

Run ``int-b70002a`` and the margins over two runs
--------------------------------------------------

The layout changes of the RC correlation (port buffers at the pins, an even
placement, double spacing for long nets and the Metal5 straps) were first
timed by stage in run ``int-b70002a``. It lost more than the route_global
margin of 0.7 ns at six endpoints::

   stage_margins: build/xpic: route_global func  worst loss 0.827 ns at u_apb_regs/core_rdata[19]$_DFFE_PP_/D, 7050 endpoints compared, margin 0.70 ns, 6 over
   FAIL stage_margins: build/xpic: 6 endpoints lose more than 0.70 ns at route_global func

The path to ``core_rdata[19]`` ends in an APB read multiplexer whose output
net, driven by an ``sg13g2_a22oi_1``, carries 0.044 pF at global route and
0.084 pF extracted. The global route takes it at 389 um and the detailed
router at 661 um, around nets with double spacing that the global router does
not see. The endpoint keeps 4.25 ns of slack. The margins were then taken over
both runs, again as the worst loss plus a quarter, rounded up to 0.1 ns:

.. list-table::
   :header-rows: 1

   * - stage
     - margin, both modes
     - worst loss
     - endpoint
     - run
   * - place_global
     - 1.8 ns
     - 1.437 ns
     - averager pass gate enable
     - ``int-b70002a``
   * - place_detail
     - 1.8 ns
     - 1.383 ns
     - averager pass gate enable
     - ``int-b70002a``
   * - cts
     - 0.7 ns
     - 0.552 ns
     - ``u_apb_regs/core_rdata[19]``
     - ``int-b70002a``
   * - route_global
     - 1.1 ns
     - 0.827 ns
     - ``u_apb_regs/core_rdata[19]``
     - ``int-b70002a``
   * - route_detail, finish, eco
     - 0.1 ns
     - 0.060 ns
     - averager term registers
     - ``margins-85f8034``

::

   $ python3 checks/stage_margins.py --runs .../margins-85f8034/build/xpic .../int-b70002a/build/xpic --margins flow/stage_margins.csv
   PASS stage_margins: 14 stages and modes within their margins in 2 runs

Run ``final-c164b34`` and the margins over three runs
-----------------------------------------------------

The first whole sign-off run on the new layout lost more on the averager's
term registers, whose paths run through long, double-spaced nets::

   stage_margins: build/xpic: cts          func  worst loss 0.736 ns at u_averager/term_real[1]$_DFF_P_/D, 7050 endpoints compared, margin 0.70 ns, 1 over
   stage_margins: build/xpic: route_global func  worst loss 1.071 ns at u_averager/term_real[1]$_DFF_P_/D, 7050 endpoints compared, margin 1.10 ns, 0 over

The margins in ``flow/stage_margins.csv`` are now the worst loss over runs
``margins-85f8034``, ``int-b70002a`` and ``final-c164b34``, plus a quarter:

.. list-table::
   :header-rows: 1

   * - stage
     - margin, both modes
     - worst loss
     - endpoint
     - run
   * - place_global, place_detail
     - 2.1 ns
     - 1.653 ns
     - canceller lane 0 clock gate enable
     - ``final-c164b34``
   * - cts
     - 1.0 ns
     - 0.736 ns
     - ``u_averager/term_real[1]``
     - ``final-c164b34``
   * - route_global
     - 1.4 ns
     - 1.071 ns
     - ``u_averager/term_real[1]``
     - ``final-c164b34``
   * - route_detail, finish, eco
     - 0.1 ns
     - 0.060 ns
     - averager term registers
     - ``margins-85f8034``

::

   PASS stage_margins: 14 stages and modes within their margins in 3 runs

Taken again over every routed run of this round that timed its stages (the
three above and ``final-fdee574``, ``final-631c34c`` and ``release-31275fd``),
the worst losses give the same margins::

   PASS stage_margins: 14 stages and modes within their margins in 6 runs

The runs ``rc-ports`` to ``rc-fit-slow`` were made before the stages were
timed per mode and are not in the set.

The margins before routing grew with each run of the new layout, because the
global router does not see the double spacing of the long nets. A flow that
wants tighter margins at global route would have to give the global router
that spacing, which overflowed here (record "RC correlation").

Seen to fail
------------

With the ``cts`` margin of ``func`` cut to 0.2 ns, the check fails:

::

   $ sed 's/^cts,func,0.6,/cts,func,0.2,/' flow/stage_margins.csv > build/faults/stage_margins_small.csv
   $ python3 checks/stage_margins.py --runs build/xpic --margins build/faults/stage_margins_small.csv
   stage_margins: build/xpic: cts          func  worst loss 0.407 ns at u_averager/sine_low[8]$_DFFE_PP_/D, 7050 endpoints compared, margin 0.20 ns, 123 over
     cts func: u_averager/sine_low[8]$_DFFE_PP_/D loses 0.407 ns
     cts func: u_averager/sine[5]$_DFFE_PP_/D loses 0.340 ns
     cts func: u_averager/sine[1]$_DFFE_PP_/D loses 0.322 ns
   FAIL stage_margins: build/xpic: 123 endpoints lose more than 0.20 ns at cts func

It also failed, on copies of the run's files, for a dropped endpoint, a line
with a semicolon for the comma, a malformed number, a missing reference file,
an empty file and a margin row without a reason. The timing script failed on
a missing SPEF, a SPEF with a single net, a constraint name in a list that
matches nothing, and an SDC without clocks.

Not checked
-----------

The margins rest on three runs, and the ECO repaired nothing in any, so the
finish and ECO rows show only the difference between the two extractions.

The reference was compared once with the sign-off's own timing of the same
layout (``signoff run --only slack``). Both time the same 7,050 and 6,822
endpoints, and paths between registers agree within 0.02 ns. Paths that
start or end at a port come out up to 0.094 ns lower in the flow's timer than
in the sign-off's. The offset is close to half the early-to-late
spread of the clock at the reference register of the port budgets (0.065 ns
on ``clk``, 0.032 ns on ``apb_pclk``). From the clock tree on, both sides of
each comparison carry the offset, and it cancels. Before the tree the port
budgets count from the ideal clock, and the offset makes the losses at ports
up to 0.094 ns larger, which errs on the safe side.

Hold and the fast corner are not covered by these margins.
