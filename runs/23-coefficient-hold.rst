Release 2.1 coefficient hold
============================

Release 2.1 adds ``CTRL`` bit 1 ``HOLD`` to release 2.0 in the metal layers
alone. The RTL, model and bench changes are patches in ``eco/hold/``, and the
layout change is the committed change list ``eco/hold/changes.csv``, which
``make hold-layout`` applies to release 2.0's routed DEF. The make rule checks
first that this DEF is the released one (sha256 ``63fa2ffc``).

Reading the netlist
-------------------

The routed 2.0 netlist was read before the change list was written. The
configuration copy (``cfg_enable``), the despreader's ``copy_enable`` and
``frame_enable`` and the estimator's ``pending`` lie together near
x = 800 to 870 um, y = 670 to 770 um, and not on the west side as the plan
assumed, so every new wire is short. Synthesis left a clean cut for the take
condition: ``pending`` drives two gates, ``_36129_`` and ``_36141_``, whose
outputs reach only the 64 coefficient flip-flops, and a third gate that
feeds ``pending`` itself. The change moves those two loads onto
``hold_take_ready`` = ``pending`` and not ``frame_hold``, built beside
``pending`` in group 49, so the late ``sym_sof_load`` path is untouched (F4).
The read-back of ``CTRL`` has no net for the word-0 select, so five gates
decode it from ``apb_paddr[3:2]`` and the decode of the upper address bits
(``_19729_``) and add ``reg_hold`` to bit 1 of the read data.

The change list has 57 rows in seven groups, 5 flip-flops and 15 gates, and
changes 46 nets: 16 new, 14 of release 2.0 that gain or lose a load, the
outputs of the 5 spare flip-flops and 11 ties. Every tapped net ends with at
most 7 loads (``net1989``, ``_19735_``). No spare buffer was needed.

Routing the change
------------------

Three routes were needed, each read at the router's DRC report before the
next.

.. list-table::
   :header-rows: 1

   * - route
     - router's markers
     - cause
     - fix
   * - 1
     - 2: a Metal2 short between ``hold_frame_hold_n`` and ``_01529_`` at
       (816, 671.5), a Metal1 spacing fault at ``spare_62_buffer/X``
     - the ``Q_N`` pin of ``spare_49_flop0`` lies under a held Metal2 wire,
       and the output of ``spare_62_mux`` abuts the open output of
       ``spare_62_buffer``
     - ``frame_hold`` built from two multiplexers on the ``Q`` pins (the
       reset as a multiplexer with its input tied low); ``cfg_hold`` kept
       off ``spare_62_mux``
   * - 2
     - 1: the same spacing fault, now on ``hold_cfg_hold_taken``
     - ``cfg_hold`` still used ``spare_62_mux`` for its load enable
     - ``cfg_hold`` moved to group 50: multiplexer, inverter and NOR on the
       active-high reset leaf ``net1977``
   * - 3
     - 0
     -
     -

In the third route 44,515 nets were held as special wiring (1,149,573 boxes)
and 45 nets were routed, in 8 s. ``spare_63_low_0`` gave up all its loads and
was left with its driver alone. The splice found 46 nets that differ from the
start and no other difference.

::

   metal_change: 45 nets routed in detail
   metal_change: 9427.92 um of wire on the changed nets, 6140.18 um before
   metal_change: 0 DRC markers from the router
   metal_change: 128176 cells, each with its master and place as at the start
   splice_def: 46 nets differ from the start, 0 faults
   metal_check: 0 DRC markers, 0 wiring faults, 0 antenna nets
   metal_wires: 45 wired nets, 0 over their driver's limit

The largest load on a changed net is the ``apb_pwdata[1]`` input buffer's,
296 fF of 600 fF over 2,000 um. The longest new net is ``hold_read_data``
(422 um, 78 fF of 600 fF).

Timing of the stage
-------------------

``make hold-timing`` times each mode at each corner in a session of its own,
on the stage's extraction. The worst figures equal release 2.0's stage
figures (setup +0.269 ns, hold +0.085 ns).

.. list-table::
   :header-rows: 1

   * - path through a used spare
     - slack (ns)
   * - ``u_input/fill[1]`` to ``spare_49_flop0`` (start of frame into
       ``frame_hold``), setup, slow
     - 3.508
   * - ``u_estimator/pending`` to ``u_estimator/w1[6]`` through the hold
       term, setup, slow
     - 4.188
   * - ``spare_61_flop0`` to ``spare_50_flop0`` (the configuration bit),
       bounded delay
     - 7.147
   * - ``spare_49_flop1`` to ``u_estimator/w1[10]`` (scan), hold, fast
     - 0.180

The stage-margin check found a worst loss of 0.034 ns in both modes
(``u_averager/term_imag[13]``) against the 0.1 ns margin of the stage
(``flow/metal_margins.csv``).

Sign-off
--------

Run ``hold-8a0f8cf`` is ``make hold-signoff`` with ``SIGNOFF_FLAGS=--record``
on commit ``8a0f8cf``, with ``HOME`` set to an empty folder. It wrote the 17
figures of ``xpic_l2_metal`` into ``runs/signoff.csv``.

::

   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_l2_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``release2-1bf22d5``)
     - release 2.1 (``hold-8a0f8cf``)
   * - setup, slow, ``func`` and ``shift``
     - +0.331 ns, +2.886 ns
     - +0.331 ns, +2.796 ns
   * - hold, fast
     - +0.083 ns
     - +0.083 ns
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 46 (goal at most 46)
   * - power, IR drop
     - 30.5 mW, 0.069%
     - 30.5 mW, 0.069%
   * - DRC, LVS
     - 0, 11 of 11
     - 0, 11 of 11
   * - RC correlation
     - median -5.0%, 90th percentile 14.4%
     - median -5.1%, 90th percentile 14.6% (7,496 nets)
   * - mutants, lines, branches
     - 90% and 95%, 100%, 100%
     - 90% and 95%, 100%, 100%
   * - masks that differ
     -
     - Metal1 to Metal5, Via1 to Via4

The ``shift`` setup slack fell by 0.090 ns on the bounded path from ``rst_n``
to ``u_estimator/w1[6]``, because the reset leaf ``net1989`` on that path now
also drives the reset multiplexer of ``frame_hold``. The crossing of the
configuration bit is checked as qualified with both spare flip-flops named
(F1). ``equiv`` compared the layout with the changed copy's own synthesis
(F2). The four mutant survivors are the derivative's, which its bench guide
argues; both mutants drawn in the new logic were caught.

The project's own steps all passed: hand-off views with their six planted
faults, the mask list and its planted GatPoly box, the floorplan and scan
check with 20 of 1,056 spares counted as used and its two planted change-list
faults, scan shift through all 8 chains (4,339 flip-flops), the four-state
runs, the RC correlation, the stage margins, the port slack table, and the
gate-level runs ``guards``, ``edges``, ``core_reset``, ``apb_reset`` and
``apb_map`` of the bench on the changed netlist. Run ``guards`` on a copy of
release 2.0's netlist failed (output beats of the hold case, with ``W0``
changing in held frames), which shows that the gate-level step sees the
change.

Combiner port slack
-------------------

The port slack table of ``make hold-port-slack`` shows every combiner output
moving against release 2.0 at the slow corner, although none of their nets
was rerouted: 87 of the 111 ports gained 27.1 ps, 23 lost 24.6 ps and
``m_axis_tdata[92]`` gained 82.4 ps. Their data paths did not change. The
flip-flops' output nets, the output buffers and the port nets extract exactly
as in release 2.0, and the data arrival at each port is 0.2 to 0.4 ps later,
which is the clock arriving later at the launching flip-flop.

The move is in the required time. The combiner's 3.9 ns output delay counts
from a reference register, the one whose clock arrival lies nearest the mean
arrival at the registers (``at_mean_arrival`` in ``constraints/func.sdc``).
The clock nets kept their wiring, but 141 of them extract differently, 83
with a coupling capacitance to a rerouted net. The largest change is on
``clknet_4_2_0_clk``, which gained 4.7 fF: 3.8 fF of coupling to
``hold_frame_hold_next`` and 2.9 fF to ``spare_50_flop0_scan_q``, less
2.2 fF to ground. It delays the clock at its 297 registers by 4.6 ps on
average. The mean arrival at the slow corner moved from 1.52608 ns to
1.52674 ns, and the nearest register changed from
``g_lane[0].u_lane/product_user[0]`` (0.002 ps from the mean in 2.0, 0.40 ps
in 2.1) to ``u_output/store[0][84]`` (0.27 ps, then 0.02 ps).

The flow's timer takes the early clock arrival at the reference register for
a setup check and credits back the part of the clock tree that the launching
flip-flop shares with it (clock reconvergence pessimism). The old reference
register hangs below ``clkbuf_leaf_2_clk``, and the new one below
``clkbuf_leaf_3_clk`` and ``clkbuf_6_44__f_clk``, beside the leaf buffer of
``m_axis_tdata[92]``. The credit of the other ports below
``clkbuf_leaf_3_clk`` rose from 49.4 ps to 76.3 ps, that of the ports below ``clkbuf_leaf_2_clk`` fell
from 74.3 ps to 49.4 ps, and that of ``m_axis_tdata[92]`` rose to 131.5 ps.
The new register's own early arrival is only 0.6 ps later than the old one's.

.. list-table:: Setup arcs at the slow corner, 2.0 (``release2-1bf22d5``) and 2.1 (``hold-8a0f8cf``), in ns
   :header-rows: 1

   * - arc
     - ``m_axis_tdata[92]``, 2.0
     - ``m_axis_tdata[92]``, 2.1
     - ``m_axis_tdata[9]``, 2.0
     - ``m_axis_tdata[9]``, 2.1
   * - clock at the launching flip-flop, late
     - 1.6029
     - 1.6033
     - 1.6187
     - 1.6190
   * - clock to output
     - 0.4294
     - 0.4294
     - 0.7437
     - 0.7437
   * - net to the output buffer
     - 0.0012
     - 0.0012
     - 0.1063
     - 0.1063
   * - output buffer
     - 0.2155
     - 0.2155
     - 0.3649
     - 0.3649
   * - net to the port
     - 0.0013
     - 0.0013
     - 0.0013
     - 0.0013
   * - data arrival
     - 2.2503
     - 2.2507
     - 2.8350
     - 2.8352
   * - clock at the reference register, early
     - 1.4498
     - 1.4504
     - 1.4498
     - 1.4504
   * - clock reconvergence credit
     - 0.0494
     - 0.1315
     - 0.0743
     - 0.0494
   * - required time
     - 6.0342
     - 6.1169
     - 6.0591
     - 6.0348
   * - slack
     - 3.7839
     - 3.8662
     - 3.2241
     - 3.1996

At the fast corner the reference register changed as well, but to another
register on the same leaf buffer (``clknet_leaf_308_clk``), so the credit
stayed at 47.0 ps and the combiner's hold slack moved by 0.2 ps at most. The
sign-off's own timing takes the late arrival at its reference register and
credits nothing. Its reference register changed too
(``u_averager/term_real[6]`` to ``u_estimator/step[0]``), and there the same
ports gained 0.3 to 0.4 ps (``m_axis_tdata[92]`` from 3.8885 ns to
3.8888 ns). The hand-off constraints of release 2.1 also name another
reference register than those of release 2.0
(``u_averager/phase_table[3][4]`` in place of ``u_input/entry1[45]``). Nothing
in the layout needs a change. Note that any change that touches the
extraction of a clock net can move the reference register, and with it the
port slack of the flow's timer by as much as the credit differs between
branches of the clock tree (here up to 82 ps).

Both layouts were timed again in the flow's timer as the port slack table
times them: the routed database, the kit's slow or fast Liberty, and the
sign-off SPEF read before and after ``constraints/func.sdc``. The SPEF files
of the release runs ``release2-1bf22d5`` and ``release21-8a8c994`` were used,
which equal those of the port slack runs past their headers. Each port was
reported with ``report_checks -path_delay max -format full_clock_expanded``
(``min`` at the fast corner), and the clock arrival at every register with
``report_arrival``. The two SPEF files were compared net by net, and the
routed DEF files differ in the 46 changed nets alone. In all, 3,330 nets
whose wiring was held extract differently, 1,065 of them with a coupling capacitance to a
rerouted net, and most of the others by less than 0.1 fF. The sign-off's
figures are its ``sta.tsv`` for mode ``func`` at the slow corner.

Not run
-------

The density rules and metal fill were not run on this layout. The kit's
extra DRC rules were run on it afterwards and found no marker (record "Extra DRC
rules"). The sign-off does not judge current density. The used spares'
``Q_N`` pins that the first route could not reach were not tried again with a
rerouted neighbour, since every other net stays held.
