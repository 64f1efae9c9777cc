Release 2.2 power recovery
==========================

Release 2.2 must bring the power at the workload from 30.5 mW, the figure of
releases 2.0 and 2.1, to 27.4 mW or less, a cut of 3.1 mW. The plan is to
gate the clock of register groups that are clocked in every cycle but rarely
load. This record starts with the budget of release 2.1 that the plan is
sized from.

Budget of release 2.1
---------------------

The budget reads the sign-off output of the release run ``release21-8a8c994``
(commit ``8a8c994``): its ``report.json``, the power of every leaf instance,
the activity it was computed with and the final netlist. The sign-off
computed the power at the typical corner (1.20 V, 25 C) in mode ``func``,
with the activity of the gate-level workload run from 0 to 348,883 ns, so
every figure below is an average over that whole run. The tables were
written by::

   make load-share
   make power-budget POWER_RUN=<release run>/build/signoff/xpic_l2_metal \
      LOAD_SHARE_TABLE=<build>/power/load_share/load_share.csv \
      POWER_SYNTHESIS=<release run>/build/xpic_l2/synth/xpic.v

.. list-table:: The sign-off's own figures, ``release21-8a8c994`` (mW)
   :header-rows: 1

   * - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - 30.544
     - 21.823
     - 8.710
     - 0.010
     - 7.103
     - 17.210
     - 6.011
     - 0.219

The script traces the clock trees from the ports ``clk`` and ``apb_pclk``
through buffers, inverters and clock gates, with pin directions and clock
pins taken from Liberty. It found 737 buffers, all named ``clkbuf_*`` or
``*_clock``, 11 gates and 4,345 clock pins (4,339 flip-flops and 6 SRAMs).
No other buffer lies on a clock net, and this netlist has no ``clk_root`` or
``apb_pclk_root``. The power table charges the switching power of a net to
its driver, so the clock tree's switching power (3.991 mW) is the power of
the clock wires and the clock pins they drive. The sign-off's ``clock`` group
holds every instance with a clock on an output, which is the clock tree and
the 11 gates (7.075 + 0.028 = 7.103 mW). Its ``sequential`` group is the
flip-flops and its ``macro`` group the SRAMs. The kinds match all four groups
to the last digit.

A combinational cell counts as a multiplier or adder when every flip-flop
that its fan-out cone reaches at a D pin is a register of an arithmetic stage.
The cone is followed through combinational cells to the first flip-flop,
gate, macro or port, so reset, scan-enable and hold buffers, which reach only
``RESET_B``, ``SCE`` or ``SCD`` pins, stay in other logic. The arithmetic
registers were chosen from the netlist:

* averager: ``derotated_*`` (products), ``accumulator_*``, ``phase`` (phase
  step adder), ``cosine`` and ``sine`` (negation)
* estimator: ``product``, ``acc``, ``quotient``, ``divisor``
* canceller lanes: ``p0_*``, ``p1_*``, ``y0_*``, ``y1_*`` and
  ``out_clipped``, which takes the saturation test of the same subtraction
* despreader: ``sym_x``
* correlator: ``g_acc.acc_real`` and ``acc_imag``

The averager's ``term_*`` and ``stage_*`` registers are left out, because
their inputs are a select and a shift with no adder. Cells shared between an
arithmetic register and any other (1,083 cells, 0.861 mW, mostly control and
the sine table) stay in other logic.

.. list-table:: Power by kind, ``release21-8a8c994`` (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 737
     - 3.083
     - 3.991
     - 0.000
     - 7.075
   * - clock gates
     - 11
     - 0.022
     - 0.006
     - 0.000
     - 0.028
   * - flip-flops
     - 4,339
     - 16.403
     - 0.805
     - 0.003
     - 17.210
   * - SRAMs
     - 6
     - 0.217
     - 0.001
     - 0.001
     - 0.219
   * - multipliers and adders
     - 27,168
     - 1.646
     - 2.891
     - 0.004
     - 4.540
   * - other logic
     - 12,565
     - 0.452
     - 1.018
     - 0.002
     - 1.471
   * - sum
     - 44,826
     - 21.823
     - 8.710
     - 0.010
     - 30.544

A flip-flop, gate, SRAM or named cell belongs to the unit of its instance
prefix. The 38,279 flat-named cells (``_NNNNN_``, ``rebuffer*``, ``hold*``,
``fanout*``, ``input*``, ``output*``, ``remap*``) take the unit that most of
the registers, gates and SRAMs at the end of their cone belong to, or
``ports`` when the cone ends at ports only. Cells that end at an SRAM take
its store's unit.

.. list-table:: Power by unit, ``release21-8a8c994`` (mW)
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
     - SRAMs
     - multipliers and adders
     - other logic
     - total
   * - clock tree
     -
     -
     -
     -
     -
     - 7.075
   * - ``u_averager``
     - 4.915
     - 0.004
     -
     - 0.416
     - 0.236
     - 5.571
   * - ``g_lane[0]``
     - 1.172
     - 0.005
     -
     - 1.895
     - 0.320
     - 3.391
   * - ``g_lane[1]``
     - 1.133
     - 0.005
     -
     - 1.861
     - 0.356
     - 3.354
   * - ``u_output``
     - 2.583
     -
     -
     -
     - 0.192
     - 2.776
   * - ``u_despreader``
     - 1.798
     -
     -
     - 0.224
     - 0.090
     - 2.113
   * - ``u_input``
     - 1.871
     -
     -
     -
     - 0.142
     - 2.013
   * - ``u_correlator``
     - 1.005
     - 0.010
     -
     - 0.118
     - 0.009
     - 1.142
   * - ``u_apb_regs``
     - 1.010
     -
     -
     -
     - 0.018
     - 1.028
   * - spares
     - 0.867
     -
     -
     -
     - 0.000
     - 0.868
   * - ``u_estimator``
     - 0.798
     - 0.005
     -
     - 0.026
     - 0.007
     - 0.836
   * - segment stores
     -
     -
     - 0.206
     -
     - 0.011
     - 0.217
   * - ports
     -
     -
     -
     -
     - 0.086
     - 0.086
   * - reset synchronizers
     - 0.057
     -
     -
     -
     -
     - 0.057
   * - pilot stores
     -
     -
     - 0.013
     -
     - 0.005
     - 0.018
   * - sum
     -
     -
     -
     -
     -
     - 30.544

Both tables sum to 30.544 mW, the report's ``power_mw``. The script fails
with exit 1 when a row sum or a sign-off group differs by more than 0.1% or a
line cannot be read. It was seen to fail on a copy of the run cut in the
middle of a line, on the same copy cut at a line end, and on a report with
``power_mw`` and ``clock_power_mw`` changed::

   FAIL .../faults/truncated/power/instances.tsv:85429: line not read: _37195_ sg13g2_a21o_1 0.0 0.0 1.581
   FAIL 42749 netlist instances have no power, _37195_ first
   FAIL the kinds sum to 30.5438 mW against power_mw 31.0000
   FAIL the clock group is 7.5000 mW and its kinds 7.1035

Load share of the register groups
---------------------------------

``make load-share`` runs release 2.1's own workload run (``+test=workload``,
two lanes) on the released sources that ``hold-src`` patches, with the probes
of ``tests/activity/load_share.sv`` bound into the averager, estimator,
despreader and register file. Neither the bench nor the RTL is changed. Each
probe counts, at every edge of its clock, the cycles in which the group's RTL
load enable is true and the cycles in which its value changes, over the whole
run (40,120 ``clk`` and 17,444 ``apb_pclk`` cycles) and over the stream window
from 104,163 to 347,723 ns (28,009 and 12,178). The target fails unless the
run reports exactly that window. The run passed (``BENCH PASS``) in 2.7 s.

The phase table is counted entry by entry, so its share is per flip-flop. The
despreader's ``copy_*`` loads in every cycle, and its value changes stand for
the enable of a gated copy. The reset terms of the enables count as loads.
Five of the planned flip-flops, the ``HOLD`` bits ``reg_hold``,
``config_hold[43]``, ``cfg_hold``, ``copy_hold`` and ``frame_hold``, are spare
flip-flops of the metal-only change. Their power is under ``spares``, so the
44-bit groups have 43 flip-flops in the netlist. The leaf clock column is each
flip-flop's share of its leaf buffer (buffer power over the buffer's sinks).

.. list-table:: Planned register groups: power from ``release21-8a8c994``, shares from ``load-share`` on the same sources
   :header-rows: 1

   * - group
     - flops
     - flops (mW)
     - leaf clock (mW)
     - loads, run (%)
     - loads, stream (%)
     - changes, run (%)
     - changes, stream (%)
   * - ``u_averager.phase_table``
     - 512
     - 2.464
     - 0.696
     - 0.0729
     - 0.0009
     - 0.0031
     - 0.0009
   * - ``u_estimator.w0``, ``w1``
     - 64
     - 0.279
     - 0.099
     - 0.0897
     - 0.0250
     - 0.0199
     - 0.0250
   * - ``u_estimator.pending_w``
     - 64
     - 0.282
     - 0.100
     - 0.0199
     - 0.0286
     - 0.0199
     - 0.0286
   * - ``u_apb_regs.cfg_*``
     - 43
     - 0.208
     - 0.055
     - 0.0823
     - 0.0000
     - 0.0075
     - 0.0000
   * - ``u_despreader.copy_*``
     - 43
     - 0.207
     - 0.056
     - 100 (every cycle)
     - 100
     - 0.0075
     - 0.0000
   * - ``u_apb_regs.reg_*`` (APB)
     - 43
     - 0.091
     - 0.043
     - 0.0860
     - 0.0000
     - 0.0229
     - 0.0000
   * - ``u_apb_regs.config_hold`` (APB)
     - 43
     - 0.091
     - 0.039
     - 0.0229
     - 0.0000
     - 0.0172
     - 0.0000
   * - ``u_despreader.frame_*``
     - 46
     - 0.223
     - 0.063
     - 0.0199
     - 0.0286
     - 0.0125
     - 0.0179
   * - ``u_averager.frame_theta``, ``frame_delta``
     - 32
     - 0.138
     - 0.042
     - 0.0199
     - 0.0286
     - 0.0199
     - 0.0286
   * - ``u_averager.frame_slot``
     - 5
     - 0.021
     - 0.010
     - 0.0199
     - 0.0286
     - 0.0199
     - 0.0286
   * - ``solves``, ``skips``, ``abandoned``
     - 48
     - 0.235
     - 0.067
     - 0.0789
     - 0.0095
     - 0.0091
     - 0.0095
   * - ``u_apb_regs.pa_*``
     - 42
     - 0.189
     - 0.057
     - 1.2936
     - 0.0000
     - 1.2936
     - 0.0000
   * - ``u_apb_regs.core_rdata``
     - 32
     - 0.159
     - 0.044
     - 1.2936
     - 0.0000
     - 0.0150
     - 0.0000
   * - ``u_apb_regs.hold_*`` (APB)
     - 43
     - 0.085
     - 0.041
     - 2.9752
     - 0.0000
     - 2.9752
     - 0.0000
   * - ``u_averager.seg_din``
     - 128
     - 0.515
     - 0.205
     - 0.3190
     - 0.4570
     - 0.3190
     - 0.4570

Apart from ``seg_din`` (one write per correlator segment), every group loads
in less than 0.1% of the stream's cycles. The core access and APB hold groups
load only while the bench writes the 512 pilot words before the stream.

Planned recoveries
------------------

A gated group saves the power of its flip-flops and its share of their leaf
buffers in every cycle in which it does not load, that is
(flip-flops + leaf share) x (1 - load share), less one clock gate per 8 to 16
flip-flops, and at least one gate for each enable (32 for the phase table,
3 for the counters). A gate is priced at 2.58 uW, the mean of the 11
``sg13g2_slgcp_1`` gates of the run (1.74 to 4.62 uW).

The clock tree built for the gated clocks leaves fewer clock pins on the
free-running trees. Its saving is estimated as the power of the buffers above
the leaves of each free-running tree (1.542 mW for ``clk``, 0.117 mW for
``apb_pclk``) times the share of its clock pins that move behind the new
gates, net of the gates' own clock pins (1,059 of 2,561 pins on ``clk`` and
129 of 198 on ``apb_pclk``).

In the same release run, timing-driven global placement of release 2.0's
layout added 9.75% of cell area in buffers and sizes. The layout has 5,264
repair buffers (``rebuffer*``, ``fanout*``, ``load_slew*``) at 1.398 mW,
1.18 mW of them in the canceller lanes, and 258 cells larger than release
2.0's synthesis made them, at 0.297 mW. Keeping that step off
paths that already have slack is taken to save a fifth of the 1.695 mW, about
0.3 mW. This figure is a guess, and it is not counted in the total.

.. list-table:: Planned recoveries, from ``release21-8a8c994`` and the load shares
   :header-rows: 1

   * - recovery
     - saving, 16 flops a gate (mW)
     - saving, 8 flops a gate (mW)
     - how the estimate was made
   * - gate ``u_averager.phase_table``
     - 3.075
     - 2.993
     - 512 flops, loads 0.0729%, 32 to 64 gates
   * - gate ``u_estimator.w0``, ``w1``
     - 0.368
     - 0.357
     - 64 flops, loads 0.0897%, 4 to 8 gates
   * - gate ``u_estimator.pending_w``
     - 0.371
     - 0.361
     - 64 flops, loads 0.0199%, 4 to 8 gates
   * - gate ``u_apb_regs.cfg_*``
     - 0.255
     - 0.247
     - 43 flops, loads 0.0823%, 3 to 6 gates
   * - gate ``u_despreader.copy_*``
     - 0.255
     - 0.247
     - 43 flops, value changes 0.0075%, 3 to 6 gates
   * - gate ``u_apb_regs.reg_*`` (APB)
     - 0.126
     - 0.118
     - 43 flops, loads 0.0860%, 3 to 6 gates
   * - gate ``u_apb_regs.config_hold`` (APB)
     - 0.122
     - 0.114
     - 43 flops, loads 0.0229%, 3 to 6 gates
   * - gate ``u_despreader.frame_*``
     - 0.278
     - 0.270
     - 46 flops, loads 0.0199%, 3 to 6 gates
   * - gate ``u_averager.frame_theta``, ``frame_delta``
     - 0.175
     - 0.170
     - 32 flops, loads 0.0199%, 2 to 4 gates
   * - gate ``u_averager.frame_slot``
     - 0.028
     - 0.028
     - 5 flops, loads 0.0199%, 1 gates
   * - gate ``solves``, ``skips``, ``abandoned``
     - 0.293
     - 0.286
     - 48 flops, loads 0.0789%, 3 to 6 gates
   * - gate ``u_apb_regs.pa_*``
     - 0.235
     - 0.228
     - 42 flops, loads 1.2936%, 3 to 6 gates
   * - gate ``u_apb_regs.core_rdata``
     - 0.195
     - 0.190
     - 32 flops, loads 1.2936%, 2 to 4 gates
   * - gate ``u_apb_regs.hold_*`` (APB)
     - 0.114
     - 0.106
     - 43 flops, loads 2.9752%, 3 to 6 gates
   * - gate ``u_averager.seg_din``
     - 0.697
     - 0.676
     - 128 flops, loads 0.3190%, 8 to 16 gates
   * - clock tree built for the gated clocks, ``apb_pclk``
     - 0.071
     - 0.065
     - upper tree 0.117 mW
   * - clock tree built for the gated clocks, ``clk``
     - 0.597
     - 0.556
     - upper tree 1.542 mW
   * - sizing of cells on paths with slack before global placement's timing
     - about 0.3
     - about 0.3
     - rough, a fifth of the repair buffers' 1.398 mW and the upsized cells' 0.297 mW
   * - total, without the sizing
     - 7.255
     - 7.013
     - against 3.1 mW needed

Gating the phase table alone saves 2.99 to 3.08 mW, just short of the
3.1 mW needed. The whole plan saves 7.0 to 7.3 mW, which would bring the
workload to about 23.3 to 23.5 mW and leaves room for the errors listed below.

Not measured
------------

* No gated design was built. Every saving is an estimate from release 2.1's
  power. The gates, the enable logic and the tree behind each gate are
  priced only through the existing gates' power.
* Gated flip-flops are taken to draw nothing while idle. The enable
  multiplexers in front of them would go too, and that saving is not counted.
* The upper tree is scaled linearly with its clock pins. The real tree
  depends on the placement and on how the tree builder splits the gated
  clocks.
* The load shares come from one RTL run with seed 1. The power comes from the
  sign-off's gate-level run of the same test (40,119 ``clk`` edges against the
  probe's 40,120). Both cover the whole run, including about 104 us of set-up
  before the stream.
* Only the typical corner was read.
* The 176 spare flip-flops draw 0.867 mW, plus 0.354 mW of leaf clock, in
  every cycle. They are not in the plan.

What was built
--------------

The power patch (``lowpower/rtl.patch``) gates 17 register groups with 48
clock gates, each opened by its group's own load enable (specification,
section Power recovery (release 2.2)). Against the plan above, the
coefficients ``w0`` and ``w1`` stay ungated (section Coefficient gate below),
and ``reg_*`` and ``frame_slot`` are not gated, since their groups split into
registers of fewer than eight bits by write address, or have five bits. The
segment store's write data has a gate beside each store.

The flow is release 2.0's, with ``flow/settings_lp.tcl``. The runs below
decided the release's settings. Each is ``make lp-final`` on the commit
named, timed by the flow's own extraction (``route_detail``) and, where
given, by the sign-off.

.. list-table:: Runs of release 2.2
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - ``lp1-55a960f``
     - ``55a960f``
     - first full pass, release 2.0's settings
     - 24.329 mW; sign-off setup +0.137 ns, hold +0.072 ns; spare reach
       151.9 um against 150 um; ``cts`` loses 1.014 ns at
       ``u_averager/sine_low[3]`` against 1.0 ns
   * - ``lp2-scratch``
     - ``55a960f`` with scratch settings
     - sizing on the global placement, tree without ``buf_16``
     - stopped at the tree: SRAM lead 0.405 ns at the fast corner
   * - ``lp4-b5704c9``
     - ``b5704c9``
     - spare tiles of 140 um, sizing ECO on the routed database
     - stopped at the tree: pilot store 1's buffer, sized up for the slew,
       led by 0.409 ns
   * - ``lp5-c633c2d``
     - ``c633c2d``
     - SRAM buffers fed again after the slew check
     - routed, setup +0.263 ns (flow); ``cts`` loses 1.037 ns, ``route_global``
       1.433 ns, the routed stages 0.241 ns after the sizing ECO's repair
   * - ``lp6-4d3b010``
     - ``4d3b010``
     - global placement density 0.40, no sizing ECO
     - sign-off setup +0.020 ns; ``place_detail`` loses 2.360 ns, the
       routed stages 0.221 ns after the ECO's repair of a -0.063 ns flow
       estimate
   * - ``lp7-f764f2d``
     - ``f764f2d``
     - ``w0`` and ``w1`` ungated
     - routed, setup +0.159 ns (flow), the ECO has nothing to repair;
       ``route_global`` loses 1.409 ns against 1.40 ns at one endpoint

Sizing
------

The plan sized cells down on paths with slack before the first compared
stage. It was tried on the global placement of ``lp1-55a960f`` with
``repair_timing -recover_power 100`` and a setup margin of 1.0 ns (and 0.5 ns
with sizing alone allowed), run on the stage's own database outside the
committed flow. The repair sized 217 cells down and 211 up, and the first form
also added 570 buffers behind tie cells. The synthesized netlist is already
built from the smallest drives that the cell lists allow, and the repair
buffers are ``buf_2`` and ``inv_2``, the smallest allowed, so there was
almost nothing to recover, and the step was not kept. No cell is sized down
after the clock tree.

Clock tree
----------

The tree builder balances every gate's branch against the rest of the tree.
With the 48 new gates it used 70 ``buf_16`` and 323 ``buf_8`` in
``lp1-55a960f`` against 45 and 243 in release 2.0, because each gate's branch
is balanced against the free-running leaves. A tree without ``buf_16`` was
tried, and the flow stopped when an SRAM clock led the flip-flops by 0.405 ns
at the fast corner, against 0.3 +/- 0.1 ns. The tree is therefore built as in
release 2.0. The same stop came back in ``lp4-b5704c9`` for another reason:
the slew check sized pilot store 1's clock buffer from ``buf_4`` to
``buf_16`` after its lead was set, which made it lead by 0.409 ns. The clock
tree stage now feeds an SRAM again from the tree when that happens, which
release 2.0's and 2.1's layouts never need, so they are built as released
(routed DEF of release 2.0 rebuilt byte for byte, sha256 ``63fa2ffc``).

Spare reach
-----------

Tiles of 150 um left ``_43032_`` at (1,760.2, 308.1) um 151.9 um from its
group in ``lp1-55a960f``, on the east edge and on the boundary of two tile
rows. Release 2.0 met the rule with 148.1 um. The tiles are cut at 140 um,
which gives 13 x 9 tiles of 133.3 x 128.5 um and 107 groups against 88. The
floorplan check now takes the reach from ``spare_reach`` where a variant sets
it apart from the tile.

Coefficient gate
----------------

In ``lp6-4d3b010`` the worst setup path ran from ``u_estimator/w0[2]`` into
``g_lane[0].u_lane/p0_im[28]``, the canceller's multiply. Behind their gate the
coefficients were clocked at 1.886 ns, against 1.661 ns at the lane
registers, and the sign-off found +0.020 ns of setup slack. The flow's own
extraction read -0.063 ns, so the ECO stage repaired setup and hold and added
40 hold buffers, which cost the routed stages their 0.1 ns margin. The
coefficients were the only gated group at the start of the block's critical
path, and their gate was worth about 0.36 mW, so they stay on the free-running
clock. In ``lp7-f764f2d`` the flow reads +0.159 ns after routing, and the ECO
stage has nothing to repair.

Stage margins
-------------

``make lp-stage-margins`` holds every endpoint's setup loss between each
stage and the final layout on the sign-off's extraction to release 2.0's
margins, which were not changed. Each attempt below cured the failure it
aimed at, and a different endpoint then went over.

.. list-table:: Worst loss over a margin (ns)
   :header-rows: 1

   * - run
     - attempt
     - failing stages, worst loss and endpoint
   * - ``lp1-55a960f``
     - release 2.0's settings
     - ``cts`` 1.014 of 1.0, ``u_averager/sine_low[3]``
   * - ``lp5-c633c2d``
     - 1: size the driver of the detoured net on the routed database
     - ``cts`` 1.037 (``u_averager/sine[3]``), ``route_global`` 1.433 of 1.4
       (``u_despreader/sym_header``), routed stages 0.241 of 0.1, after the
       ECO's repair
   * - ``lp6-4d3b010``
     - 2: spread the averager's crowded area (density 0.40)
     - ``place_detail`` 2.360 of 2.1 (``u_averager/g_phase[3]`` gate enable),
       routed stages 0.221 of 0.1, after the ECO's repair
   * - ``lp7-f764f2d``
     - 3: take the coefficients off their gate, so that the ECO has nothing
       to repair
     - ``route_global`` 1.409 of 1.4, ``u_apb_regs/core_rdata[11]``

Every failing endpoint lost its slack in detailed routing, on a net whose
cells lie close together but whose route detours: ``u_averager/read_index[0]``
went from 21 fF at global route to 92 fF routed in ``lp6-4d3b010``, with its
six pins within 60 um. In ``lp7-f764f2d`` the path into
``core_rdata[11]`` runs through ``_51721_``, an ``a22oi_1`` whose net grew from
67 fF to 122 fF; the kit has no stronger size of that cell. The endpoint keeps
3.0 ns of setup slack. The miss stays open in the pending list, and the
derivative's own headroom at global route was already thin (1.317 ns lost
against 1.4 ns in release 2.0).

Result
------

Run ``lp7-f764f2d`` is ``make lp-signoff-run SIGNOFF_FLAGS=--record`` on the
layout that ``make lp-final`` built on commit ``f764f2d``. It gave SIGNOFF
PASS with 29 checks, the power and die-area goals among them::

   PASS  power        4 of 4 items passed, 1009 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=24.387 period_ns=8.695 setup_slack_ns=0.24202 hold_slack_ns=0.070584 ...
   SIGNOFF PASS xpic_l2_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Releases 2.1 (``release21-8a8c994``) and 2.2 (``lp7-f764f2d``)
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - power at the workload, whole run
     - 30.544 mW
     - 24.387 mW
   * - clock, sequential, combinational, macro
     - 7.103, 17.210, 6.011, 0.219 mW
     - 5.442, 12.662, 6.065, 0.219 mW
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.331 / +2.796 ns
     - +0.242 / +4.439 ns
   * - hold slack, fast corner
     - +0.083 ns
     - +0.071 ns
   * - cells synthesized, placed
     - 38,492 (the changed copy's own synthesis), 44,820
     - 36,271, 42,884
   * - standard-cell area, utilization
     - 675,369 um2, 54.1%
     - 662,042 um2, 53.4%
   * - spare groups, cells
     - 88, 1,056
     - 107, 1,284
   * - wire length
     - 2,907,423 um
     - 2,839,329 um
   * - static IR drop
     - 0.069% (0.828 mV)
     - 0.063% (0.755 mV)

The budget of release 2.2 was summed by the same script, ``make power-budget
POWER_RUN=<run>``, on the run's sign-off output. Each group's saving below is
its flip-flops' power and their share of the leaf clock buffers in release
2.1 less the same in release 2.2.

.. list-table:: Expected and measured savings (mW)
   :header-rows: 1

   * - recovery
     - expected
     - measured
   * - phase table, 32 gates
     - 2.99 to 3.08
     - 3.138
   * - ``pending_w``
     - 0.36 to 0.37
     - 0.380
   * - ``w0``, ``w1``
     - 0.36 to 0.37
     - not gated (0.001)
   * - ``cfg_*``, ``copy_*``, ``config_hold``
     - 0.61 to 0.63
     - 0.655
   * - despreader frame latches, ``frame_theta``, ``frame_delta``
     - 0.44 to 0.45
     - 0.464
   * - ``solves``, ``skips``, ``abandoned``
     - 0.29
     - 0.301
   * - ``pa_*``, ``core_rdata``, ``hold_*``
     - 0.52 to 0.54
     - 0.554
   * - segment store write data, 4 gates
     - 0.68 to 0.70
     - 0.688
   * - ``reg_*``, ``frame_slot``
     - 0.15
     - not gated
   * - the new gates themselves
     - counted above
     - -0.082 (0.110 against 0.028 mW)
   * - spare cells, 214 flip-flops against 176
     - not planned
     - -0.300
   * - clock tree above the leaves and other logic
     - 0.62 to 0.67
     - 0.27, the rest of the 6.157 mW
   * - sizing
     - about 0.3
     - not kept (section Sizing)
   * - total
     - 7.0 to 7.3
     - 6.157

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - kind
     - 2.1
     - 2.2
   * - clock tree
     - 7.075 (737 buffers)
     - 5.332 (811 buffers)
   * - clock gates
     - 0.028 (11)
     - 0.110 (59)
   * - flip-flops
     - 17.210 (4,339)
     - 12.662 (4,383)
   * - SRAMs
     - 0.219
     - 0.219
   * - multipliers and adders
     - 4.540
     - 4.676
   * - other logic
     - 1.471
     - 1.389

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - 2.1
     - 2.2
   * - clock tree
     - 7.075
     - 5.332
   * - ``u_averager``
     - 5.571
     - 2.491
   * - ``g_lane[0]``, ``g_lane[1]``
     - 3.391, 3.354
     - 3.398, 3.363
   * - ``u_output``
     - 2.776
     - 2.763
   * - ``u_despreader``
     - 2.113
     - 1.718
   * - ``u_input``
     - 2.013
     - 2.015
   * - ``u_correlator``
     - 1.142
     - 1.144
   * - ``u_apb_regs``
     - 1.028
     - 0.318
   * - spares
     - 0.867
     - 1.063
   * - ``u_estimator``
     - 0.835
     - 0.401
   * - SRAMs, ports, reset synchronizers
     - 0.321
     - 0.380

The clock tree lost less than the plan expected, because the tree builder
balances every gated branch against the free-running leaves and used more and
larger buffers above the gates (811 against 737).

Power over the stream window
----------------------------

The locked figure averages the whole workload run, whose first 104 us load
pilot words without beats. The power-only configurations
``signoff/xpic_l2_metal_stream.toml`` and ``signoff/xpic_l2_lp_stream.toml``
time the same layouts over the stream window alone, from the run's
``stream_start_ns`` to its ``stream_end_ns`` (``make hold-power-stream`` and
``make lp-power-stream``)::

   note: activity is counted from 104163 to 347723 ns of the run's 348883

.. list-table:: Power by window (mW)
   :header-rows: 1

   * - window
     - 2.1
     - 2.2
     - saved
   * - whole run (locked figure)
     - 30.544
     - 24.387
     - 20.2%
   * - stream window
     - 36.229
     - 29.916
     - 17.4%

Function check
--------------

``make lp-lockstep`` runs release 2.1's and release 2.2's RTL side by side
under one wrapper and compares every output at each rising edge of both
clocks. On commit ``f764f2d`` all 23 runs agreed: the twelve released bench
runs, each still ending with BENCH PASS, and eleven random runs of 200,000
core cycles, eight of them seeded from the bench's case files so that solves,
held frames and pilot writes occur. ``make lp-lockstep-fault`` plants a gate
enable a cycle late, once in every phase table entry and once in the
despreader's frame latches, and both were caught (the frame fault by all 23
runs). Edges with ``scan_en`` high are not compared. The phase table fault
shows only as unknown bits at ``m_axis_tdata``, because its late enable loads
the table from ``frame_theta``, which has no reset, so its catch rests on
four-state simulation.

A sequential equivalence proof of release 2.2's synthesized netlist against
release 2.1's RTL, with the clock gates taken as load enables
(``make lp-equivalence-release``), ended undecided twice, at 783 s and 967 s
of its budget (``INCONCLUSIVE (exit 2): budget-exhausted``). A proof of the
two RTLs directly was refused by the checker. The function check is
therefore a simulation and not a proof.

Mutants and coverage
--------------------

The sign-off's draw on the release 2.2 RTL in ``lp7-f764f2d`` caught 28 of
30 and 19 of 20, and the bench covered every line and branch. Two survivors
were new logic, each an inverted enable of one phase table entry's gate
(entries 6 and 12). An inverted entry follows ``frame_theta`` outside its own
write, which shows only when a later pass reads that slot while the frame's
phase word differs from the one it was written with, and no released case
did that for those entries. The third, ``~seg_wr_valid`` stuck at 1 in
``seg_ren``, is release 1.0 logic.

The bench patch ``lowpower/tb.patch`` answers the first two in the
``carrier`` run: 33 frames, one for each slot and one more, at quarter-turn
phases with headers turned by the same angle, so that every slot adds the
same terms and the coefficients are exact ratios of slot counts (``W0``
0x6666 and ``W1`` 0x2800 after the first pass, 0x71C7 and 0x2400 after the
second). Each of the 32 entries' enables, inverted by hand one at a time in a
copy of the RTL, failed the run; the unchanged RTL passed. The step adds
222 us of simulated time to ``carrier``, and the workload run is unchanged.
With the patch, a function run of the sign-off in another folder drew 28 of
30 and 20 of 20, with both phase table mutants in its draw caught. Its two
survivors are release 1.0 and 2.1 logic: ``~seg_wr_valid`` in the read
enable, which no input can reach because a pass reads only after its
header's last write and stops before the next header's first (the bench
guide gives the argument), and ``core_up`` stuck at 1 in the clear of the
request toggles, argued in the derivative's bench guide. The draw moves with
the build folder's path.

SRAM clocks
-----------

The SRAM clocks stay on their own buffers, fed from the tree so that each
macro leads the flip-flops by about 0.3 ns at the fast corner for its input
hold. In ``lp7-f764f2d`` (``build/xpic_l2_lp/cts/sram_clock.rpt``)::

   fast: flip-flops at 0.694 ns (mean), 0.651 to 0.723 ns
   fast: g_segment[0].u_segment/u_macro/A_CLK     at 0.411 ns, 0.282 ns ahead
   fast: g_segment[1].u_segment/u_macro/A_CLK     at 0.416 ns, 0.277 ns ahead
   fast: g_segment[2].u_segment/u_macro/A_CLK     at 0.297 ns, 0.396 ns ahead
   fast: g_segment[3].u_segment/u_macro/A_CLK     at 0.415 ns, 0.279 ns ahead
   fast: u_pilot0/u_macro/A_CLK                   at 0.439 ns, 0.254 ns ahead
   fast: u_pilot1/u_macro/A_CLK                   at 0.315 ns, 0.379 ns ahead

Not run
-------

* The density rules and metal fill, as in every release. The sign-off does
  not judge current density.
* Sizing on the global placement was judged on the stage's own repair
  report, not with a power estimate, since it changed too few cells to
  matter.
* The clock tree without ``buf_16`` stopped at the tree and was not judged
  for power.
* The stage margins rest on one release 2.2 run, ``lp7-f764f2d``, and its
  global route misses by 9 ps at one endpoint.
