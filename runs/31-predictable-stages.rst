Release 3.1 predictable stages
==============================

Release 3.1 (``xpic_l2_wide_b``) is release 3.0 laid out again so that each
stage's timing predicts the routed timing (specification, section Predictable
stages (release 3.1)). Its synthesized netlist and grid stage equal release
3.0's byte for byte (``make wideb-netlist``: netlist sha256 ``01e529e7``,
grid stage DEF ``a03dcf2b``), so every difference below comes from the
placement and routing stages. This record gives the causes of release 3.0's
stage losses, the runs that decided release 3.1's flow, the losses of the
signed-off layout beside release 3.0's, and what stays open.

Causes
------

Release 3.0's layout ``wide4-65d0684`` lost 2.309 ns at placement, 1.169 ns
at the clock tree and 1.463 ns at global route against its own routed timing
(run record "Release 3.0 three wide SRAMs", section Stage margins). The
endpoints were traced on its stage databases and routed layout:

- Placement. The tree builder moved 56 of the 57 clock gates to the centre of
  their sinks, up to 783 um away. The APB access gate went from (1,023, 733)
  to (375, 854) um, so its enable, driven by a ``sg13g2_nor2b_1``, grew from
  0.008 to 0.120 pF and slewed 1.55 ns, and the gate's own clock came 0.60 ns
  ahead of the mean flip-flop arrival, which the ideal clocks before the tree
  did not show. The segment stores' data inputs lost up to 1.77 ns, most of it
  the SRAM clock lead (0.8 to 1.1 ns at the slow corner), also unseen before
  the tree.
- Clock tree and global route. The averager's phase-table decode lost about
  1.2 ns from the tree on. Its nets of 50 to 100 um had been routed up to 4.7
  times their global length (``_25334_``, 64.8 um globally, 307.5 um routed),
  around the averager, where the long nets' double spacing, given after global
  routing, took tracks that the global router had not counted. In the first
  release 3.1 run (``wideb1``) 121 nets were routed at 1.5 to 4.7 times their
  global length, 13 of the 33 worst in one 200 um tile of the averager, and
  detailed routing took 521 s.

Runs
----

Each run starts from the same placement unless it says otherwise, and is
judged by ``make wideb-stage-margins`` against its own routed layout on the
sign-off's extraction, and by the RC correlation by spacing rule (``make
wideb-rc-groups``). Losses are the worst of the two modes, in ns.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 8 8 8 18

   * - run
     - change
     - placement
     - tree
     - global route
     - routed
     - RC correlation, all nets
   * - ``wide4-65d0684``
     - release 3.0
     - 2.309
     - 1.169
     - 1.463
     - 0.034
     - -4.2%, 14.2%
   * - ``wideb1``
     - expected clock latency before the tree, clock gates moved to their
       sinks, long nets spaced after global routing as in release 3.0
     - 1.770
     - 1.186
     - 1.303
     - 0.194
     - not run
   * - ``wideb-metal1``
     - ``wideb1``'s global route routed in detail with Metal1 open
     - 
     - 
     - 
     - 
     - 129 nets over 1.5 times their global length; 504 s
   * - ``wideb-nospace``
     - ``wideb1``'s global route with no spacing rule
     - 1.805
     - 1.323
     - 1.651
     - 0.103
     - no detour, 8 s of detailed routing; coupling on crowded wires
   * - ``wideb-upper``
     - spacing on Metal4 and Metal5 alone, given before global routing;
       tree timed on global routes
     - 1.606
     - 0.708
     - 0.819
     - 0.034
     - -11.8%, 35.9%, fails (Metal3 -30.3%, 44.6%)
   * - ``wideb-upper-after``
     - the same spacing given after global routing
     - 1.805
     - 1.033
     - 1.150
     - 0.027
     - -12.4%, 36.5%, fails
   * - ``wideb-upper-layers``
     - ``wideb-upper`` with the spaced nets held to Metal4 and Metal5
     - 
     - 
     - 
     - 
     - global route overflowed by 720 tracks, stopped
   * - ``wideb-m3m5``
     - spacing on Metal3 to Metal5, spaced nets held there
     - 
     - 
     - 
     - 
     - detailed routing not converged after 40 min, stopped
   * - ``wideb-counted``
     - spacing on every layer given before global routing and counted,
       tree timed on global routes, four routes a stage
     - 1.622
     - 1.230
     - 1.324
     - 0.078
     - -2.7%, 11.2%; 11 nets over 1.5 times; tree stage 24 min
   * - ``wideb3-6806e06``
     - ``wideb-counted`` with two routes a stage; the release's layout
     - 1.507
     - 0.900
     - 0.818
     - 0.043
     - -2.7%, 11.3%; 11 nets over 1.5 times

With the spacing on Metal4 and Metal5 alone the detailed router had no detour
and took 10 s, and every stage came within half a nanosecond of its margin's
aim, but the global router, which counts a spaced wire as two tracks there,
packed the long nets onto Metal3 (60% of its tracks, against 43%) and
Metal2 (71%). Crowded Metal3 wires extract up to twice the capacitance of
lone ones, so the RC correlation failed, and those runs were not kept.
Spacing counted on every layer keeps the per-layer model (the flow's values
come from lone wires) and removes the detours: the global router drops the
rule of a net that it cannot fit, and the detailed router then finds the
tracks that the guides promise.

Release 3.0's third attempt, ``wide-spacing``, routed the spaced nets
globally again after global routing, and lost 1.123 ns at the tree, 0.883 ns
at global route and up to 0.455 ns over the routed stages' 0.1 ns at 87
endpoints, for 0.197 ns of setup. Release 3.1 gives the rule before every
global route that a stage keeps, including the trial routes on which the tree
stage repairs and times, so the tree's repair already sees the spaced routes,
and it adds the expected clock latency and the clock gates at their sinks
before the tree. ``wideb3-6806e06`` lost 0.900, 0.818 and 0.043 ns at those
stages and kept +0.573 ns of setup, 0.003 ns more than release 3.0.

Layout
------

``wideb3-6806e06`` is ``make wideb-final`` on commit ``6806e06``. Placement
moved the 57 clock gates to their sinks, up to 962 um, and placed again with
them held. The tree stage gave 8,523 nets the spacing on its first global
route and 9,748 by its last, and global route 10,520, of which 6,163 are
routed over 100 um.

.. list-table:: Stages of ``wideb3-6806e06``
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - hold buffers
     - time (s)
   * - clock tree, on global routes
     - +0.634
     - +0.012
     - 596
     - 714
   * - global route
     - +0.720
     - +0.070
     - 272
     - 770
   * - detailed route, extracted
     - +0.506
     - +0.074
     - 
     - 425
   * - ECO
     - +0.506
     - +0.074
     - 0
     - 4

Global route ended with 11 tracks over the adjusted capacity and no short
gcell edge. Detailed routing left no violation, no wiring fault and no
antenna net, and the ECO stage had nothing to repair. The standard cells grew
from release 3.0's 684,208 to 692,119 um2 (54.5% of the core, against
54.1%), mostly hold buffers that the tree stage added on the global routes'
estimate (596 against 237). Why that estimate asks for more hold buffers than
the placement estimate did was not traced.

Stage margins
-------------

.. list-table:: Worst setup loss against the routed layout on the sign-off's extraction (ns)
   :header-rows: 1

   * - stage
     - margin
     - ``wide4-65d0684``, ``func`` / ``shift``
     - ``wideb3-6806e06``, ``func`` / ``shift``
     - endpoint in ``wideb3-6806e06``
   * - global placement
     - 2.1
     - 2.309 / 2.299
     - 1.507 / 0.874
     - ``g_segment[1]`` ``A_DIN[31]``
   * - detailed placement
     - 2.1
     - 2.162 / 2.162
     - 1.266 / 1.188
     - ``g_segment[1]`` ``A_DIN[26]``, ``w0_lane1[26]`` scan data
   * - clock tree
     - 1.0
     - 1.169 / 1.169
     - 0.900 / 0.857
     - ``apb_pready``, ``core_rdata[19]``
   * - global route
     - 1.4
     - 1.463 / 1.288
     - 0.818 / 0.818
     - ``g_lane[0]`` ``partial_y1_im_carry[6]``
   * - detailed route, finish, ECO
     - 0.1
     - 0.034 / 0.034
     - 0.029 / 0.043
     - ``term_real[12]``, ``scan_out[6]``

Every stage of ``wideb3-6806e06`` holds release 2.0's margins in both modes.
The placement stages' worst endpoint is now segment store 1's data input,
whose clock leads by 0.94 ns at the slow corner after the tree against 0.88
ns in the rule, and whose input takes hold buffers after placement. The
access gate's enable, release 3.0's worst, lost 0.2 ns.

Three calibration runs, each ``make wideb-final WIDEB_PLACE_SEED=N THREADS=2``
on the same commit with placement seeds 2, 3 and 4, give three further
layouts. Their routed DEFs and the signed-off one are distinct.

.. list-table:: Calibration runs on commit ``6806e06``
   :header-rows: 1

   * - run
     - routed DEF sha256
     - placement
     - tree
     - global route
     - routed
   * - ``wideb3-6806e06`` (signed off)
     - ``6767f1c1``
     - 1.507
     - 0.900
     - 0.818
     - 0.043
   * - ``wideb-seed2-6806e06``
     - ``3e387f56``
     - 1.460
     - 1.138
     - 0.897
     - 0.034
   * - ``wideb-seed3-6806e06``
     - ``3e7e416a``
     - 1.483
     - 1.760
     - 0.997
     - 0.116
   * - ``wideb-seed4-6806e06``
     - ``f36a7489``
     - 1.266
     - 1.352
     - 0.936
     - 0.041

The rule of the calibration tables (worst loss over the three runs plus a
quarter, rounded up to 0.1 ns) gives placement 1.9, clock tree 2.2, global
route 1.3 and routed 0.2 ns. The clock tree's and the routed stages' figures
exceed release 2.0's margins, which none may, so no margin was set anew and
release 2.0's stay in force. All three runs lose more than 1.0 ns at the tree
on the APB read data (``core_rdata``): in ``wideb-seed3-6806e06`` the read
multiplexer's ``sg13g2_a22oi_1`` drives 0.067 pF on the tree stage's global
route and 0.129 pF routed, because the later global routes give the spacing
to more nets (9,748 at the tree, 10,520 at global route) and route the
multiplexer's nets around them. Seed 3's routed stages lose 0.116 ns at a
spare flip-flop's scan input before the ECO stage. The aim of half of release
2.0's margins up to global route (1.05, 0.5 and 0.7 ns) is not met on any of
the four layouts. Both stay open in ``tb/pending``.

Other classes
-------------

Release 3.0's global-route loss at ``apb_pready`` (1.463 ns) is 0.659 ns in
``wideb3-6806e06``, but the same endpoint is the tree stage's worst (0.900
ns). On the routed layout the APB address input buffer (``sg13g2_buf_2``)
drives 0.377 pF at a 1.12 ns slew, and an ``sg13g2_a21oi_1`` and an
``sg13g2_nor3_1`` of the ready decode drive 0.062 and 0.054 pF, against 0.045
and 0.042 pF on the tree stage's global routes. The APB read data
(``core_rdata``), whose loss varies with the placement seed, has the same
cause: weak cells of the register file's decode and read multiplexer drive
nets that the later global routes lengthen. Sizing these drivers at
placement, which would keep their nets' delay short, was not done.

RC correlation by spacing rule
------------------------------

``make wideb-rc-groups`` groups the routed nets over 100 um by their spacing
rule from the DEF and compares each group with the flow's per-layer values,
which the stages used for both.

.. list-table:: RC correlation of ``wideb3-6806e06`` (median, 90th percentile of the absolute error)
   :header-rows: 1

   * - group
     - nets
     - ``wide4-65d0684``
     - ``wideb3-6806e06``
   * - double spacing (``long_net``)
     - 6,114 / 6,163
     - -4.0%, 13.5%
     - -2.6%, 11.0%
   * - default spacing
     - 535 / 490
     - -7.9%, 19.5%
     - -5.3%, 14.7%
   * - clock nets (``CTS_NDR_0``)
     - 17 / 16
     - not judged (under 20 nets)
     - not judged (under 20 nets)
   * - all nets
     - 6,666 / 6,669
     - -4.2%, 14.2%
     - -2.7%, 11.3%

The planted fault, the spaced nets' extracted capacitance scaled by 1.3 in a
copy of the SPEF, fails the double-spacing group on its own (``make
wideb-rc-groups-fault``).

Sign-off
--------

``make wideb-signoff SIGNOFF_FLAGS=--record`` on commit ``64b1843`` (layout of
``6806e06``, routed DEF sha256 ``6767f1c1``) gave SIGNOFF PASS with 29 checks
and wrote the record's row. 25 of its 28 project steps passed. The floorplan
check and its planted faults failed, at placement and on the final layout,
because the check read the floorplan settings from release 3.1's own
settings file, which takes them from release 3.0's by ``source``; the check
now reads the sourced file first, and all three steps passed on the same
layout.

.. list-table:: Release 3.1 beside release 3.0
   :header-rows: 1

   * - figure
     - ``wide4-65d0684``
     - ``wideb3-6806e06``
   * - setup, slow, ``func`` / ``shift``
     - +0.570 / +2.534 ns
     - +0.573 / +2.548 ns
   * - hold, fast
     - +0.086 ns
     - +0.073 ns
   * - cells placed, standard-cell area
     - 43,537, 684,208 um2
     - 44,074, 692,119 um2
   * - utilization
     - 54.1%
     - 54.5%
   * - power, workload / stream window
     - 29.40 / 36.44 mW
     - 29.89 / 36.91 mW (goal at most 32.16)
   * - static IR drop
     - 0.079%
     - 0.080%
   * - spare reach
     - 132.9 um
     - 131.2 um
   * - detailed routing
     - 661 s
     - 425 s

The predictable stages kept the setup slack (+0.003 ns) and cost 0.49 mW of
the 2.76 mW that release 3.0 left under the power goal. The power budget
counts 1.39 mW in repair buffers, the tree's 596 hold buffers among them.

From the sign-off of ``wideb3-6806e06`` (``build/signoff/xpic_l2_wide_b``)::

   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   figures: ... cell_area_um2=6.9212e+05 power_mw=29.891 setup_slack_ns=0.57257 hold_slack_ns=0.072564 ...
   SIGNOFF PASS xpic_l2_wide_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The hand-off views passed their checks, and the abstract equals release 3.0's
in size, all 337 pins and the obstructions, the antenna figures aside
(``make wideb-lef``). The pins keep release 3.0's table (``make
wideb-pins``), and both checks fail on their planted faults.

Held write
----------

The held-term checker's planted fault ``write_in_hold`` of release 3.0 changes
no output that the bench reads. The bench guide that describes the fault
belongs to release 3.0's locked bench patch, so the trace is given here.

The planted write is a plain write (``A_REN`` low) of the word that the
store already holds, at the address that was written last. The kit's model of
the 512x64 macro loads ``A_DOUT`` only at an edge with ``A_MEN`` and
``A_REN`` high, so store 0 still shows entry 1 when the averager takes term 1
from it. During a pass the correlator's address is {slot, 15}, since its beat
counter wraps at a header's last beat, and its data register still holds the
word of that header's last write, which went to {slot, 15}. Neither the held
output nor any stored word changes, and no port can show the fault in
functional use. The data register is loaded without a write only while
``scan_en`` is high, which the interface specification forbids in functional
use. The trace found no fault in the RTL.

Run ``held-probe-967834a`` repeated the twelve bench runs with the checker and
a probe bound into the design (the probe is not kept, since the bench must
not reach into the design). Of 588 planted writes, all went to the address
last written with the word already stored, and none changed ``A_DOUT``. Pass
cycles, pass results, stored words, output beats and register reads were the
same as on the released RTL in all twelve runs. Two scratch copies that made
the planted write a write-through, or moved it to {slot, 14}, failed the bench
in 11 of 12 runs (214,089 and 52,574 output beats differed). In the released
RTL's runs none of the 10,816 writes came during a pass, and a pass read came
at least 36 edges before the next write, against the 2 edges from a read to
the take of its held partner.

The kit's datasheet lists write and write-through as separate operations but
does not say that a plain write holds the output, so this rests on the
behavioural model. The planted fault tests the checker's watch on the
enables, not a corrupted held term.

Not checked
-----------

The expected latency rule was derived on release 3.0's tree and applied to
release 3.1's, whose mean flip-flop arrival after the tree is 1.46 ns at the
slow corner against 1.56 ns. The near-critical nets were not kept short at
placement, so the APB read multiplexer's loss at the tree varies with the
placement seed. The density rules and metal fill were not run, as in every
release.
