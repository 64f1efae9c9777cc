XPIC release notes
==================

The XPIC block is one flat level, ``xpic``, in IHP SG13G2. Each release is
built by its own make targets in a build folder of its own, and is signed off
by a release run, which is the release's sign-off target with
``SIGNOFF_FLAGS=--release`` on a clean clone. The figures of every release are
in the README's table of targets and measured results, each column from the
run that it names. The runs are listed in the run table (XPIC runs) and told
in its records.

Weaknesses of releases 1.0 to 3.1
---------------------------------

Every release from 1.0 to 3.1 has these two. Releases 1.2, 2.4 and 3.2 mend
them on the layouts of releases 1.1, 2.3 and 3.1, and replace those
releases. Releases 1.0, 2.0, 2.1, 2.2 and 3.0 are not mended.

* A core access whose setup phase comes after the core has left reset
  (``s_axis_tready`` high again), but before the APB side sees the core's
  held reset high, 2 to 3 ``apb_pclk`` edges later, ends at once with
  ``apb_pslverr``. A read then returns 0, and a ``PILOT`` write is not carried
  out. Repeat such an access, or wait 180 ns after ``rst_n`` rises before the
  first core access (integration notes, section Resets).
* The release's bench lets a configuration write take up to 16 wait states
  and passes it, where the interface specification allows none outside the
  APB side's own held reset (section Register map). Its core reset runs accept
  either outcome for an access set up in the first ``apb_pclk`` cycle after
  ``rst_n`` rises, and check the read data and the ``PILOT`` write only
  against the outcome that came back.

Release 1.0
-----------

Release 1.0 (``xpic``) is the block of the requirements, with one chip lane
and six SRAMs at 115 MHz. It builds in ``build/xpic/``.

.. figure:: images/xpic_routed.png
   :width: 60%

   Routed layout of release 1.0, drawn by ``make readme-picture``.

The RTL was frozen at commit ``989b9dc``, with one later change for design
review case S5 (``37c723b``).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on commit
``31275fd`` (run ``release-31275fd``, record "Release 1.0"). Its figures are
checked against those of the recorded run ``final-631c34c``, which the README
gives.

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* The stage margins rest on three runs. Wire capacitance was fitted on one
  layout, and resistance was not correlated (record "RC correlation").

Release 1.1
-----------

Release 1.1 (``xpic_eco``) adds the ``SATURATED`` register, a count of the
output symbols that saturation clipped, by a functional ECO on the routed 1.0
layout. It keeps one chip lane and builds in ``build/xpic_eco/``. The ECO is
described in the records "Release 1.1 functional ECO" and "Release 1.1".

.. figure:: images/xpic_eco_routed.png
   :width: 60%

   Routed layout of release 1.1, drawn by ``make eco-readme-picture``.

The release closed the register in both specifications, design review E1 to
E3, the patches in ``eco/``, the ECO stage, its sign-off configuration, the
hand-off views and the integration notes.

The release run is ``make eco-signoff SIGNOFF_FLAGS=--release`` on commit
``abcbf93`` (run ``release11-abcbf93``). Its figures are checked against those
of the recorded run ``eco-5e929c5``.

Release 1.1 is replaced by release 1.2, which mends its refusal of a core
access set up just after a core reset (sections Weaknesses of releases 1.0 to
3.1 and Release 1.2).

Known weaknesses:

* Five small Metal1 wire loops of 1.0, none an open or a short, are routed
  again in 1.1, and ``_03407_`` is routed without its double spacing (record
  "Release 1.1 functional ECO", section Metal1 loops).
* The ECO's change list is chosen by simulation on random patterns, and only
  the equivalence proofs show it complete.
* The ECO moved the wires of 2,854 nets to reroute 480, and APB inputs lost up
  to 1.17 ns of setup slack (integration notes, section Release 1.1).
* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* A clear that keeps its own cycle's increment looks like one a cycle earlier
  (release 1.1 bench guide, Limits).
* Four mutants survive in the draw on the patched RTL, all in 1.0 logic, and
  the draw moves with the build folder's path (record "Release 1.1").
* The ECO stage's margin rests on one run.

Release 2.0
-----------

Release 2.0 (``xpic_l2``) is the two-lane derivative with the function of
1.1, on an outline of its own and with spare cells for later metal-only
changes. It builds in ``build/xpic_l2/``. Its design is given in the block
specification, section Two-lane derivative, and its runs in the records
"Two-lane derivative, first full pass", "Two-lane derivative on its own
outline", "Metal-only change trial", "Releases 1.0 and 1.1 beside the
derivative" and "Release 2.0".

.. figure:: images/xpic_l2_routed.png
   :width: 60%

   Routed layout of release 2.0, drawn by ``make l2-readme-picture``.

The release closed the two-lane patches and the locked limits with the
die-area goal, the specification's section, design review D1 to D5, the lane
pin halves and stripes, and the spare cells with their list in the hand-off.
It also closed the release run with the project's own checks, the kit's extra
DRC rules on its layout (0 markers, run ``extra-drc-l2``), the integration
notes and a metal-only trial.

The release run is ``make l2-signoff SIGNOFF_FLAGS=--release`` on commit
``1bf22d5`` (run ``release2-1bf22d5``, record "Release 2.0"). It rebuilt the
routed layout of its recorded run ``l2-46f884d`` byte for byte, and the
README's 2.0 column comes from the release run itself.

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* The derivative's four surviving mutants are argued in its bench guide.
* The spare groups reach every logic cell within 148.1 um of the 150 um
  allowed, measured from each group's middle, which legalization can move.
* The derivative's bench aims a cancelled solve at its last cycle only by a
  disabled start of frame (derivative bench guide), and its equivalence proof
  matches registers in settled mode (record "Two-lane derivative, first full
  pass").
* The derivative's stage margins are those of 1.0 and held on one run, with
  little headroom at global route (1.317 ns lost against 1.4 ns in ``shift``)
  and after detailed routing (0.084 ns against 0.1 ns in ``func``). A later
  run can fail them (calibration tables, Stage setup margins).
* The derivative's port slack table comes from the project's own timing on
  the sign-off's wires, which reads up to 0.105 ns less slack than the
  sign-off (integration notes, Clocks and port timing).
* The metal-only trial was judged by the frozen check alone (record
  "Metal-only change trial").

Release 2.1
-----------

Release 2.1 (``xpic_l2_metal``) adds ``CTRL.HOLD``, which freezes the
cancellation across a handover, to the routed 2.0 layout in Metal1 to Metal5
and Via1 to Via4 alone, built from 20 of its spare cells. It builds in
``build/xpic_l2_metal/``, and its runs are told in the records "Release 2.1
coefficient hold" and "Release 2.1". The integration notes draw the changed
nets and the used spares in their section Spare cells used and left.

The release closed ``CTRL.HOLD`` in both specifications, design review F1 to
F7, the RTL, model, case and bench patches in ``eco/hold/``, the change list
on the spares and the metal-only stage, and its sign-off configuration. It
also closed the spare list with the used cells marked, the list of masks that
differ from 2.0, the gate-level run of the hold cases, the integration notes,
the record "Release 2.1 coefficient hold" and the release run.

The release run is ``make hold-signoff SIGNOFF_FLAGS=--release`` on commit
``8a8c994`` (run ``release21-8a8c994``, record "Release 2.1"). The README's
column comes from the recorded run ``hold-8a0f8cf``. On the
same commit, ``make signoff``, ``make eco-signoff`` and ``make l2-signoff``
still pass, and release 2.0's routed DEF is rebuilt as released.

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* Release 2.1 lost 0.090 ns of ``shift`` setup slack on the bounded reset path
  to the coefficients, whose reset leaf also drives the new ``frame_hold``
  reset (record "Release 2.1 coefficient hold").
* The 2.1 bench's trial of a ``HOLD`` write just before a start of frame
  expects it from the next frame, which is stricter than the specification's
  600 ns rule allows. The one-cycle copy of ``HOLD`` in the despreader is not
  aimed at (release 2.1 bench guide).

Release 2.2
-----------

Release 2.2 (``xpic_l2_lp``) is the two-lane derivative with the function of
2.1, laid out again with 48 clock gates on rarely loaded registers, on 2.0's
outline, pins and supply straps. It draws 24.4 mW against 30.5 mW and builds
in ``build/xpic_l2_lp/``. Its runs are told in the records "Release 2.2 power
recovery" and "Release 2.2".

.. figure:: images/xpic_l2_lp_routed.png
   :width: 60%

   Routed layout of release 2.2, drawn by ``make lp-readme-picture``.

The release closed the locked limits with the power goal, the budget of
release 2.1 by unit, kind and register group, the power patch and the bench
patch in ``lowpower/``, the specifications' sections and design review G1 to
G5. It also closed the lock-step check against 2.1, the pin check against
2.0, its flow settings, sign-off configuration and steps, the stream-window
power of 2.1 and 2.2, the integration notes and the record "Release 2.2 power
recovery". From the 2.1 review, the combiner port moves are traced (record
"Release 2.1 coefficient hold", section Combiner port slack), and the kit's
extra DRC rules were run on the 2.1 layout (0 markers, run
``extra-drc-l2-metal``).

The release run is ``make lp-signoff SIGNOFF_FLAGS=--release`` on commit
``9c65bbc`` (run ``release22-9c65bbc``). The README's column comes from the
recorded run ``lp7-f764f2d``. Beside it
on the same commit ran ``make signoff`` (SIGNOFF PASS, 8 of 8 steps), ``make
l2-signoff`` and ``make hold-signoff`` (SIGNOFF PASS, release 2.0's routed DEF
as released) and ``make eco-signoff``, which passed after its first sign-off
was stopped for memory. Releases 1.0, 1.1 and 2.0 passed every step (record
"Release 2.2").

The release's stage-margin step fails by 9 ps at one endpoint, the item
``stage_margins_l2_lp`` open in ``tb/pending``. In run ``lp7-f764f2d`` the
global route loses 1.409 ns at ``u_apb_regs/core_rdata[11]`` against its
1.40 ns margin, after three attempts (record "Release 2.2 power recovery",
section Stage margins).

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* Release 2.2's function is compared with 2.1's by a lock-step simulation.
  The sequential equivalence proof ended undecided at its budget, and the
  phase table's planted fault is caught only through unknown values in the
  four-state simulation (record "Release 2.2 power recovery", section
  Function check).
* Release 2.2's setup slack is +0.242 ns, against +0.331 ns in 2.0 and 2.1.
  Its sizing step was tried and not kept, because the netlist already uses
  the smallest allowed drives.
* Release 2.2's scan chains are stitched again, so its test patterns differ
  from 2.1's, and its spare plan has 107 groups against 2.0's 88.

Release 2.3
-----------

Release 2.3 (``xpic_l2_fast``) is release 2.2 closed again at 135 MHz, with
the same function cycle for cycle and the same outline, pins and straps. Its
arithmetic is retimed inside the existing stages (the lanes' multiply as a
carry-save pair, the averager's and estimator's products and controls) and
built for a 6.6 ns clock. It builds in ``build/xpic_l2_fast/``, and its runs
are told in the records "Release 2.3 faster speed grade" and "Release 2.3".

.. figure:: images/xpic_l2_fast_routed.png
   :width: 60%

   Routed layout of release 2.3, the two-lane derivative at 135 MHz, drawn by
   ``make fast-readme-picture``.

The release closed the locked limits at 135 MHz, release 2.2's timing budget
at 7.407 ns by path class, its own constraints with budgets as shares of the
period, the speed patch and the bench patch in ``speed/``, and synthesis for a
6.6 ns clock. It also closed the specifications' sections, design review H1 to
H5, the lock-step check against 2.2 with its planted retiming fault, its flow
settings, sign-off configuration and steps, power in both windows, the
integration notes and the record "Release 2.3 faster speed grade". From the
2.2 review, the kit's extra DRC rules ran on the 2.2 and 2.3 layouts (0
markers each, runs ``extra-drc-l2-lp`` and ``extra-drc-l2-fast``). CI runs
release 2.2's lock and bench only, and its mutant draw, coverage, lock-step
check and early flow run in ``make lp-signoff``.

The release run is ``make fast-signoff SIGNOFF_FLAGS=--release`` on commit
``c906955`` (run ``release23-c906955``). It gave SIGNOFF PASS with 29 checks
at 135 MHz, with the power goal (29.8 of at most 32.16 mW), the die-area,
latency and throughput goals and the record included. Its routed DEF equals
that of the recorded run ``fast2-9860cfb`` (commit ``9860cfb``), from which
the README's column comes. Beside it on the same commit ran ``make
lp-signoff`` (SIGNOFF PASS, release 2.2's routed DEF as released) and a
rebuild of the routed DEFs of releases 1.0, 1.1, 2.0 and 2.1, each equal to
its released layout (record "Release 2.3").

Release 2.3 has no open item. It is replaced by release 2.4, which mends its
refusal of a core access set up just after a core reset (sections Weaknesses
of releases 1.0 to 3.1 and Release 2.4).

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* Release 2.3's function is compared with 2.2's by a lock-step simulation.
  The sequential equivalence proof ended undecided at its budget, and the
  planted late partial product is caught mostly through unknown values
  (record "Release 2.3 faster speed grade", section Function check).
* Release 2.3's stage margins are release 2.0's and held on one run, with
  0.125 ns of headroom at global route and 0.180 ns at the clock tree.
* Release 2.3 keeps three Metal1 wire loops at drivers' pins, none an open or
  a short, because routing them again moved a neighbouring long net past the
  routed stages' margin (record "Release 2.3 faster speed grade", section
  Layout).
* Release 2.3's worst path is the correlator's accumulate (+0.578 ns), a class
  that its synthesis clock closes and no RTL change took. A precomputed
  select was tried and gained nothing.

Release 3.0
-----------

Release 3.0 (``xpic_l2_wide``) is release 2.3 with its six SRAMs replaced by
three of the same depth and twice the width (one 512x32 pilot store and two
512x64 segment stores), on an outline of its own. It departs on purpose from
the requirements' list of six SRAMs, as a cost-down derivative, and keeps the
stores' capacity, word layout and access. Releases 1.0 to 2.3 remain the
six-SRAM block of the requirements. It builds in ``build/xpic_l2_wide/``, and
its runs are told in the records "Release 3.0 three wide SRAMs" and "Release
3.0".

.. figure:: images/xpic_l2_wide_routed.png
   :width: 60%

   Routed layout of release 3.0, with one 512x32 and two 512x64 SRAMs, run
   ``wide4-65d0684``, drawn by ``make wide-readme-picture``.

The release closed the locked limits with the macro-area bar and the die-area
goal, its configuration, design file and build folder, and the memory patch
in ``wide/`` (one 512x32 pilot store, two 512x64 segment stores behind the new
wrapper ``xpic_sram_512x64``). It closed the specifications' sections with
the departure from the requirements' six SRAMs, design review I1 to I3, the
lock-step check against 2.3 with both planted faults, the floorplan stage and
check finding the macros by query, and its own pin table with its check. It
closed its SRAM clock lead and slew settings, its detailed route above Metal1
(the cause of release 2.3's driver-pin loops), its timing budgets by class
with each SRAM's table, the outline fixed at RTL freeze from its first full
pass, its sign-off steps and the record "Release 3.0 three wide SRAMs".

The bench patch's held-term checker, bound into the averager, watched 92,965
takes of term 1 and 92,914 of term 3 in the twelve runs with no failure, and
fails on both planted faults (``make wide-held``, ``make wide-held-fault``).
The kit's extra DRC rules ran on the layout (862 rules, 0 markers, run
``extra-drc-l2-wide``), and the hand-off views and their planted faults
passed. From the 2.3 review, the power budget counts 2.3's new arithmetic
registers, and each sign-off step removes its scratch folder when it ends. CI
runs release 3.0's bench, mutants, coverage, lock-step check and early flow.
Release 2.3 keeps only its lock and bench in CI, and its mutants, coverage,
lock-step check and early flow run in ``make fast-signoff``.

The release run is ``make wide-signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``ba08b9e`` beside the locked limits (run
``release30-ba08b9e``, record "Release 3.0"). It gave SIGNOFF PASS with 30
checks, with ``lock``, the die-area, macro-area, power (29.4 of at most
32.16 mW), latency and throughput goals and the record included. Its routed
DEF equals that of the recorded run ``wide4-65d0684`` (sha256 ``0e60fc67``),
from which the README's column comes. That run is ``make wide-signoff
SIGNOFF_FLAGS=--record`` on commit ``65d0684``, whose layout is that of commit
``625d16a``. 19 of the release's 20 project steps pass, and the stage-margin
step fails on the open item below, as release 2.2's does.

Beside the release run on commit ``ba08b9e`` ran ``make fast-signoff`` on a
clean clone, with SIGNOFF PASS and all 21 steps passed, which rebuilt release
2.3's routed DEF as released (sha256 ``c0343eb9``). A later clean clone of the
same commit rebuilt the routed DEFs of releases 1.0 (``515f040c``), 1.1
(``7c8250cc``), 2.0 (``63fa2ffc``), 2.1 (``57e30038``) and 2.2
(``bc3edeb6``) byte for byte. ``.ci/run`` on a clean clone of ``ba08b9e`` with
an empty ``HOME`` passed 27 of 27 steps in 483 s. Commit ``c4f4c06``, which
marks the release, changes only documents.

The item ``stage_margins_l2_wide`` is open in ``tb/pending``. In run
``wide4-65d0684`` endpoints lose more than release 2.0's margins at placement
(2.309 ns at the APB access clock gate's enable, against 2.1 ns), the clock
tree (1.169 ns at 30 of the averager's phase-table registers, against 1.0 ns)
and global route (1.463 ns at ``apb_pready``, against 1.4 ns), with +0.570 ns
of setup slack at sign-off. The phase-table nets, double-spaced as long nets,
route in detail up to 2.8 times their global length. Of three attempts, the
tree's repair restricted to sizing was kept, because it cured the output
stage's 2.5 ns loss. A lower placement density did not route, and a global
route with the spacing moved the loss to detailed routing (record "Release
3.0 three wide SRAMs", section Stage margins).

Known weaknesses:

* A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
* Release 3.0's function is compared with 2.3's by a lock-step simulation.
  The sequential proof ended undecided at once, because the two designs'
  macros cannot be paired, and the swapped segment halves are missed by 4 of
  the 23 runs (record "Release 3.0 three wide SRAMs", section Function
  check).
* The averager takes terms 1 and 3 from the macro's held output. The
  held-term checker watches that in the project's bench runs only, not in the
  sign-off's bench, gate-level runs or mutant draw, and no run reaches the
  specification's exception of a read lost to a write (bench guide, section
  Held terms).
* Release 3.0's bench takes about 200 s in the sign-off's simulator (336 s in
  the release run beside another sign-off), over the 40 s it asks for, as
  release 2.3's (155 s) already did. Its aimed checks (an abandon on a held
  term, a core reset around a pilot write) rest on latencies measured once,
  so a one-cycle change would move the aim without failing (bench guide,
  section Wide memories).
* Release 3.0's layout has no density check or fill, and its stage margins
  rest on its own runs of one layout.
* The SRAM's minimum cycle time is not in the kit's Liberty and was not
  checked (record "Release 3.0", section Not run).

Release 3.1
-----------

Release 3.1 (``xpic_l2_wide_b``) is release 3.0 laid out again so that every
stage's timing predicts the routed timing. Its sources, synthesized netlist,
outline, pins, macros, grid and constraints are release 3.0's, and its
abstract equals release 3.0's but for the pins' antenna figures, so it is a
drop-in for release 3.0. It builds in ``build/xpic_l2_wide_b/``, and its runs
are told in the records "Release 3.1 predictable stages" and "Release 3.1".

.. figure:: images/xpic_l2_wide_b_routed.png
   :width: 60%

   Routed layout of release 3.1, run ``wideb3-6806e06``, drawn by ``make
   wideb-readme-picture``.

The release closed its locked limits, configuration, settings and build
folder, the comparison of its netlist and grid stage with release 3.0's, the
expected clock latency before the tree with its rule in the calibration
tables, the clock gates placed at their sinks, the tree stage repaired and
timed on global routes, the long nets spaced before the global routes that a
stage keeps, the RC correlation by spacing rule with its planted fault, the
abstract compared with release 3.0's with its planted fault, the
specification's section, design review J1 to J8, its sign-off steps, its
integration notes and the record "Release 3.1 predictable stages". Every
stage of the signed-off layout holds release 2.0's margins (placement 1.507,
clock tree 0.900, global route 0.818 and routed 0.043 ns, against release
3.0's 2.309, 1.169, 1.463 and 0.034 ns), with +0.573 ns of setup against
release 3.0's +0.570 ns and 29.89 mW against 29.40 mW. From the release 3.0
review, the held write was traced: the planted fault rewrites the stored word
at the address written last without a read, so no port can show it (record
"Release 3.1 predictable stages", section Held write). CI runs release 3.1's
lock, design check and early flow, and keeps release 3.0's bench, mutants,
coverage, lock-step and held-term checks, while release 3.0's early flow moved
to ``make wide-signoff``.

The release run is ``make wideb-signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``f2ffb82`` beside the locked limits (run
``release31-f2ffb82``, record "Release 3.1"). It gave SIGNOFF PASS with 30
checks, with ``lock``, the goals and the record included, and its routed DEF
equals that of the recorded run ``wideb3-6806e06`` (sha256 ``6767f1c1``),
from which the README's column comes. That run is ``make wideb-signoff
SIGNOFF_FLAGS=--record`` on commit ``64b1843``, whose layout is that of commit
``6806e06``. On the same commit ``make wide-signoff`` rebuilt release 3.0's
routed DEF as released (``0e60fc67``) with SIGNOFF PASS, and a clean clone
rebuilt the routed DEFs of releases 1.0 to 2.3 byte for byte (record "Release
3.1").

Release 3.1 is replaced by release 3.2, which mends its refusal of a core
access set up just after a core reset (sections Weaknesses of releases 1.0 to
3.1 and Release 3.2).

The item ``stage_margin_calibration_l2_wide_b`` is open in ``tb/pending``.
Three calibration layouts of other placement seeds lose up to 1.760 ns at the
clock tree on the APB read multiplexer, so the calibration tables' rule gives
margins above release 2.0's and none was set anew, and the aim of half of
release 2.0's margins up to global route is not met. Known weaknesses:

- A core access just after a core reset ends with ``apb_pslverr``, and the
  bench passes a configuration write with up to 16 wait states (section
  Weaknesses of releases 1.0 to 3.1).
- The APB decode and read multiplexer keep weak cells on nets that the later
  global routes lengthen, and were not sized at placement.
- The expected latency rule was derived on release 3.0's tree, whose mean
  flip-flop arrival is 1.56 ns at the slow corner against release 3.1's 1.46
  ns after the tree, and misses release 3.0's gate leads by up to 0.16 ns.
- The tree stage adds 596 hold buffers against release 3.0's 237, and why
  the global routes' estimate asks for more was not traced.
- The held-write trace rests on the kit's behavioural SRAM model, and the
  planted fault tests only the checker's watch on the enables.

Every release
-------------

The density rules were not run on any release, there is no metal fill, and
the sign-off does not judge current density.

Release 3.2
-----------

Release 3.2 (``xpic_l2_wide_b_eco``) is release 3.1 with one fault mended by a
functional ECO on its routed layout. A core access set up as the core's reset
ends now waits with ``apb_pready`` low and completes normally, instead of
ending with ``apb_pslverr`` (interface specification, section Resets). The APB
side synchronizes the ``rst_n`` pin as well as the core's held reset, and
refuses a core access only while it sees both low. Release 3.2 keeps release
3.1's outline, pins, macros, grid, constraints, port budgets and locked
limits, so it is a drop-in for release 3.1. It builds in
``build/xpic_l2_wide_b_eco/`` from release 3.0's sources with the patches in
``eco/access/``, and its runs are told in the records "Release 3.2 core access
ECO" and "Release 3.2".

.. figure:: images/xpic_l2_wide_b_eco_routed.png
   :width: 60%

   Routed layout of release 3.2, run ``access-fa98f79``, drawn by ``make
   access-readme-picture``.

The release closed the RTL patch, the bench patch with the first core access
after a core reset and the zero-wait rule of the configuration registers,
the change list and ECO stage, the configuration with its frozen table
against release 3.1's layout and the ECO's own goals, its sign-off steps, the
specification's corrections and the kit's extra DRC rules on releases 3.1 and
3.2 (0 markers each, runs ``extra-drc-l2-wide-b`` and ``extra-drc-access``).
The ECO adds 16 cells (2 flops, 8 gates, 2 ties, 2 clock leaf buffers and 2
repair buffers) and removes 3, and resizes and moves none. Setup and hold
slack are release 3.1's (+0.573 and +0.073 ns), and the power is 29.91 mW
against 29.89 mW. CI runs release 3.2's lock, design check and bench.

The release run is ``make access-signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``143c5ee`` beside the locked limits (run
``release32-143c5ee``, record "Release 3.2"). It gave SIGNOFF PASS with 31
checks, with ``lock``, the goals and the record included, and all 13 project
steps passed. It rebuilt release 3.1's routed DEF as released and release
3.2's equal to that of the recorded run ``access-fa98f79`` (sha256
``d3aa61fc``), from which the README's column comes. That run is ``make
access-signoff SIGNOFF_FLAGS=--record`` on commit ``fa98f79``. On the same
commit ``make wideb-signoff SIGNOFF_FLAGS=--release`` passed for release 3.1
(record "Release 3.2").

Known weaknesses:

* The detailed router's repair of the new wires moved the wires of 877 other
  nets, and one new clock leaf buffer is a ``sg13g2_buf_16`` that drives one
  flop (record "Release 3.2 core access ECO").
* An access set up at the first or second ``apb_pclk`` edge after ``rst_n``
  rises is still refused, as the specification gives, so software that
  starts at once after the release still sees ``apb_pslverr``.
* The bound on the ``apb_pclk`` period for core resets was checked in scratch
  simulations at slow ``apb_pclk``, not in the bench, which runs it at 20 ns.
* The weaknesses of release 3.1 that concern its layout and stage margins
  stay, since the ECO keeps that layout.
* The bench sets up no pilot read at the second ``apb_pclk`` edge after a
  release, so the refusal at that edge is not tested. Release 2.4's bench
  adds reads at the first to fourth edge.
* The bench's new monitor variables start without a value, and the
  gate-level runs give such variables random starting values. Release 2.4's
  bench and release 1.2's set them at start-up.

Release 2.4
-----------

Release 2.4 (``xpic_l2_fast_eco``) is release 2.3 with the fault that release
3.2 mends, mended by the same functional ECO on release 2.3's routed layout.
A core access set up as the core's reset ends waits with ``apb_pready`` low
and completes normally, instead of ending with ``apb_pslverr`` (interface
specification, section Resets). Release 2.4 keeps release 2.3's six SRAMs,
outline, pins, grid, constraints, port budgets, 135 MHz clock and locked
limits, so it is a drop-in for release 2.3 and is the six-SRAM block of the
requirements at that speed. It builds in ``build/xpic_l2_fast_eco/`` from
release 2.3's sources with the patches in ``eco/access24/``, and its runs are
told in the records "Releases 2.4 and 1.2 core access ECO" and "Releases 2.4
and 1.2".

.. figure:: images/xpic_l2_fast_eco_routed.png
   :width: 60%

   Routed layout of release 2.4, run ``access24-19fdae3``, drawn by ``make
   access24-readme-picture``.

The release closed the RTL patch, the bench patch with release 3.2's tests of
the first core access after a core reset and the zero-wait rule of the
configuration registers, the change list and ECO stage, the configuration
with its frozen table against release 2.3's layout and the ECO's own goals,
its sign-off steps, the integration notes and the kit's extra DRC rules on
its layout (0 markers, run ``extra-drc-access24``). The ECO adds 11 cells (2
flops, 5 gates, 2 ties and 2 clock leaf buffers), removes 4 and resizes and
moves none. It also routes again release 2.3's three Metal1 wire loops. Setup
slack is +0.574 ns against release 2.3's +0.578 ns, hold +0.083 ns, and the
power 29.81 mW against 29.79 mW. CI runs release 2.4's lock, design check and
bench.

The recorded run is ``make access24-signoff SIGNOFF_FLAGS=--record`` on
commit ``19fdae3`` (run ``access24-19fdae3``, routed DEF sha256
``339e190f``), from which the README's column comes. It gave SIGNOFF PASS
with 30 checks, and all 13 project steps passed.

The release run is ``make access24-signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit ``65b2d85`` beside the locked limits (run
``release24-65b2d85``, record "Releases 2.4 and 1.2"). It gave SIGNOFF PASS
with 31 checks, with ``lock``, the goals and the record included, and all 13
project steps passed. It rebuilt release 2.3's routed DEF as released and
release 2.4's equal to that of the recorded run. In the same clone ``make
fast-signoff SIGNOFF_FLAGS=--release`` passed for release 2.3.

Known weaknesses:

* The detailed router's repair of the new wires moved the wires of 599 other
  nets, and the two new clock leaf buffers are ``sg13g2_buf_4`` cells that
  drive one flop each (record "Releases 2.4 and 1.2 core access ECO").
* An access set up at the first or second ``apb_pclk`` edge after ``rst_n``
  rises is still refused, as the specification gives.
* The bound on the ``apb_pclk`` period for core resets is not run in the
  bench, which drives ``apb_pclk`` at 20 ns only.
* The sign-off's bench runs take 159 s in all, over the 40 s that it asks
  for to keep the gate-level runs and mutant draw short, as release 2.3's
  bench does.
* Release 2.3's weaknesses of function check and stage margins stay, since
  the ECO keeps its sources and layout (section Release 2.3).

Release 1.2
-----------

Release 1.2 (``xpic_eco_access``) is release 1.1 with the same fault mended
by the same functional ECO on release 1.1's routed layout. It keeps release
1.1's one chip lane, six SRAMs, outline, pins, grid, constraints, port
budgets, 115 MHz clock and locked limits, so it is a drop-in for release 1.1.
It builds in ``build/xpic_eco_access/`` from release 1.1's sources with the
patches in ``eco/access12/``, and its runs are told in the records "Releases
2.4 and 1.2 core access ECO" and "Releases 2.4 and 1.2".

.. figure:: images/xpic_eco_access_routed.png
   :width: 60%

   Routed layout of release 1.2, run ``access12-00897d4``, drawn by ``make
   access12-readme-picture``.

The release closed the RTL patch on release 1.1's register file, the bench
patch with the same tests as release 2.4's, the change list and ECO stage,
the ECO's own prefix ``eco2_`` for its cells and nets beside those of
release 1.1's ECO, the configuration with its frozen table against release
1.1's layout and the ECO's goals, its sign-off steps with the port slack
table of a one-lane block, the integration notes and the kit's extra DRC
rules on its layout (0 markers, run ``extra-drc-access12``). The ECO adds 13
cells (2 flops, 7 gates, 2 ties and 2 clock leaf buffers) and removes 8, all
gates of release 1.1's ECO. Setup and hold slack are release 1.1's (+0.884
and +0.079 ns), and the power is 21.08 mW against 21.07 mW. CI runs release
1.2's lock, design check and bench.

The recorded run is ``make access12-signoff SIGNOFF_FLAGS=--record`` on
commit ``00897d4`` (run ``access12-00897d4``, routed DEF sha256
``fa3a48a3``), from which the README's column comes. It gave SIGNOFF PASS
with 30 checks, and all 13 project steps passed.

The release run is ``make access12-signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit ``fdb9ec8`` beside the locked limits (run
``release12-fdb9ec8``, record "Releases 2.4 and 1.2"). It gave SIGNOFF PASS
with 31 checks, with ``lock``, the goals and the record included, and all 13
project steps passed. It rebuilt the routed DEFs of releases 1.0 and 1.1 as
released and release 1.2's equal to that of the recorded run. In the same
clone ``make eco-signoff SIGNOFF_FLAGS=--release`` passed for release 1.1.

Known weaknesses:

* The detailed router's repair of the new wires moved the wires of 237 other
  nets, and the two new clock leaf buffers are ``sg13g2_buf_8`` cells that
  drive one flop each (record "Releases 2.4 and 1.2 core access ECO").
* An access set up at the first or second ``apb_pclk`` edge after ``rst_n``
  rises is still refused, as the specification gives.
* The bound on the ``apb_pclk`` period for core resets is not run in the
  bench, which drives ``apb_pclk`` at 20 ns only.
* Four mutants survive in the draw, the same as in release 1.1's, which its
  bench guide argues equivalent.
* Release 1.1's other weaknesses stay, since the ECO keeps its sources and
  layout (section Release 1.1).
