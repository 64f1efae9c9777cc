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
