# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the Walsh-Hadamard
spread frame headers, and subtracts the estimated cross-polar part from each
despread symbol. It is one flat level, `xpic`, with six SRAMs, built in IHP
SG13G2 at 115 MHz, with one chip lane in releases 1.0 and 1.1. Release 1.1
adds the `SATURATED` register, a count of the output symbols that saturation
clipped, by a functional ECO on the routed 1.0 layout. Release 2.0 is the
two-lane derivative `xpic_l2` with the function of 1.1, on an outline of its
own and with spare cells for later metal-only changes. Release 2.1
(`xpic_l2_metal`) adds `CTRL.HOLD`, which freezes the cancellation across a
handover, to the routed 2.0 layout in Metal1 to Metal5 and Via1 to Via4
alone, built from 20 of its spare cells. Release 2.2 (`xpic_l2_lp`) is the
two-lane derivative with the function of 2.1, laid out again with 48 clock
gates on rarely loaded registers, on 2.0's outline, pins and supply straps,
at 24.4 mW against 30.5 mW. Release 2.3 (`xpic_l2_fast`) is release 2.2 closed
again at 135 MHz, with the same function cycle for cycle, outline, pins and
straps: its arithmetic is retimed inside the existing stages (the lanes'
multiply as a carry-save pair, the averager's and estimator's products and
controls) and built for a 6.6 ns clock. Release 3.0 (`xpic_l2_wide`) is release 2.3 with its six SRAMs
replaced by three of the same depth and twice the width (one 512x32 pilot
store and two 512x64 segment stores), on an outline of its own. It departs on
purpose from the requirements' list of six SRAMs, as a cost-down derivative,
and keeps the stores' capacity, word layout and access; releases 1.0 to 2.3
remain the six-SRAM block of the requirements.

![Routed layout of release 2.3, the two-lane derivative at 135 MHz](doc/images/xpic_l2_fast_routed.png)

![Routed layout of release 3.0, with one 512x32 and two 512x64 SRAMs, run wide4-65d0684](doc/images/xpic_l2_wide_routed.png)

**Status: releases 1.0, 1.1, 2.0, 2.1 and 2.3 are signed off, and releases
2.2 and 3.0 pass the sign-off with one project step open each.** Release 3.0
is commit `ba08b9e`, run `release30-ba08b9e`: `make wide-signoff
SIGNOFF_FLAGS=--release` on a clean clone beside the locked limits gave
SIGNOFF PASS with 30 checks, `lock`, the die-area, macro-area, power (29.4 of
at most 32.16 mW), latency and throughput goals and the record included, and
its routed DEF equals that of the recorded run `wide4-65d0684` (sha256
`0e60fc67`; `make wide-signoff SIGNOFF_FLAGS=--record` on commit `65d0684`,
whose layout is that of commit `625d16a`), from which its column comes. 19 of
its 20 project steps pass; the stage-margin step fails on the item open in
`tb/pending` (below), as release 2.2's does. Release 2.3 is commit
`c906955`, run `release23-c906955`: `make fast-signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS with 29 checks at 135 MHz, the power goal (29.8 of at most
32.16 mW), the die-area, latency and throughput goals and the record
included, and its routed DEF equals that of the recorded run `fast2-9860cfb`
(commit `9860cfb`), from which its column comes. Release 2.2 is commit
`9c65bbc`, run `release22-9c65bbc`, with its column from the recorded run
`lp7-f764f2d`; its stage-margin step fails by 9 ps at one endpoint, the item
open in `tb/pending`. Release 2.1 is commit `8a8c994`, run
`release21-8a8c994`, with its column from the recorded run `hold-8a0f8cf`.

## Targets and measured results

| target | specification | 1.0, `final-631c34c` | 1.1, `eco-5e929c5` | 2.0, `release2-1bf22d5` | 2.1, `hold-8a0f8cf` | 2.2, `lp7-f764f2d` | 2.3, `fast2-9860cfb` | 3.0, `wide4-65d0684` |
|---|---|---|---|---|---|---|---|---|
| core clock setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns (2.3: 7.407 ns), slack >= 0 | +0.991 ns | +0.884 ns | +0.331 ns | +0.331 ns | +0.242 ns | +0.578 ns | +0.570 ns |
| hold, fast corner | >= 0 | +0.079 ns | +0.079 ns | +0.083 ns | +0.083 ns | +0.071 ns | +0.082 ns | +0.086 ns |
| scan shift (40 ns) setup, hold | >= 0 | +4.180, +0.104 ns | +4.148, +0.104 ns | +2.886, +0.083 ns | +2.796, +0.083 ns | +4.439, +0.071 ns | +2.629, +0.092 ns | +2.534, +0.086 ns |
| throughput | 1 chip per lane per polarization per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| latency, chip in to symbol out | at most 8 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| cells synthesized, placed | about 32,000 (2.0 at most 64,000) | 27,825, 31,463 | 27,859, 31,580 | 38,802, 44,820 | 44,820 placed, as 2.0; 38,492 in the changed copy's own synthesis | 36,271, 42,884 | 37,730, 43,388 | 37,603, 43,537 |
| outline, die | 1.5 : 1; 2.0 die area 2,136,000 to 2,140,000 um2 | 1,638.72 x 1,092.42 um | unchanged | 1,789.92 x 1,194.48 um (2,138,024 um2) | unchanged | as 2.0 | as 2.0 | 1,774.56 x 1,183.14 um (2,099,553 um2), own outline |
| standard-cell area | | 488,358 um2 | 490,351 um2 | 675,369 um2 | 675,369 um2 | 662,042 um2 | 685,332 um2 | 684,208 um2 (macros 379,925 um2) |
| utilization | 54% | 53.8% | 53.9% | 54.1% | 54.1% | 53.4% | 54.6% | 54.1% |
| static IR drop | within 3% per rail | 0.076% | 0.076% | 0.069% | 0.069% | 0.063% | 0.060% | 0.079% |
| DRC, LVS | no violation | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 |
| RC correlation, median and 90th percentile | within 10%, 20% | -0.9%, 12.6% | -1.8%, 13.4% | -5.0%, 14.4% | -5.1%, 14.6% | -4.3%, 13.3% | -2.7%, 11.7% | -4.2%, 14.2% |
| stage margins | no endpoint over its margin | held | ECO stage 0.050 of 0.1 ns | held with the 1.0 margins | metal stage 0.034 of 0.1 ns | `route_global` 1.409 of 1.4 ns at one endpoint, open | held with the 2.0 margins | placement, clock tree and global route over (2.309, 1.169, 1.463 ns against 2.1, 1.0, 1.4), open |
| power (workload) | | 20.9 mW | 21.1 mW | 30.5 mW | 30.5 mW | 24.4 mW (goal at most 27.4) | 29.8 mW at 135 MHz (goal at most 32.16) | 29.4 mW at 135 MHz (goal at most 32.16) |
| spare cells | a group within 150 um of every logic cell | none | none | 88 groups, 1,056 cells, 148.1 um | 20 used, 1,036 free | 107 groups, 1,284 cells, 137.0 um | 107 groups, 1,284 cells, 134.9 um | 104 groups, 1,248 cells, 132.9 um |
| testbench (mutants, lines, branches) | | 90% and 95%, 100%, 100% | the same on the patched RTL | 90% and 95%, 100%, 100% | 90% and 95%, 100%, 100% | 93% and 95%, 100%, 100% | 93% and 100% (97% with the bench patch, release run), 100%, 100% | 100% and 100%, 100%, 100% (with its bench patch) |

The release runs, each on a clean clone, are `make signoff
SIGNOFF_FLAGS=--release` on commit `31275fd` (run `release-31275fd`), `make
eco-signoff SIGNOFF_FLAGS=--release` on commit `abcbf93` (run
`release11-abcbf93`) and `make l2-signoff SIGNOFF_FLAGS=--release` on commit
`1bf22d5` (run `release2-1bf22d5`, record "Release 2.0"). The 2.0 run rebuilt
the routed layout of its record run `l2-46f884d` byte for byte. Release 2.1's
is `make hold-signoff SIGNOFF_FLAGS=--release` on commit `8a8c994` (run
`release21-8a8c994`, record "Release 2.1"), and on the same commit `make
signoff`, `make eco-signoff` and `make l2-signoff` still pass, 2.0 with its
routed DEF as released. On commit `9c65bbc`
release 2.2's release run ran beside `make signoff` (SIGNOFF PASS, 8 of 8
steps), `make l2-signoff` and `make hold-signoff` (SIGNOFF PASS, release 2.0's
routed DEF as released) and `make eco-signoff` (SIGNOFF PASS after its first
sign-off was stopped for memory); releases 1.0, 1.1 and 2.0 passed every step
(record "Release 2.2"). On commit `c906955` release 2.3's release run ran
beside `make lp-signoff` (SIGNOFF PASS, release 2.2's routed DEF as released)
and a rebuild of the routed DEFs of releases 1.0, 1.1, 2.0 and 2.1, each equal
to its released layout (record "Release 2.3"). On commit `ba08b9e` release
3.0's release run ran beside `make fast-signoff` (SIGNOFF PASS, release 2.3's
routed DEF `c0343eb9` as released, 21 of 21 steps), and a later clean clone
rebuilt the routed DEFs of releases 1.0 to 2.2 (record "Release 3.0").

## Closed and open

- Release 1.0: the RTL was frozen at commit `989b9dc`, with one later change
  for design review case S5 (`37c723b`).
- Release 1.1: the register in both specifications, design review E1 to E3,
  the patches in `eco/`, the ECO stage, its sign-off configuration, hand-off
  views and integration notes.
- Release 2.0: the two-lane patches and locked limits with the die-area
  goal, the specification's section, design review D1 to D5, lane pin halves
  and stripes, spare cells with their list in the hand-off, the release run
  with the project's own checks, the kit's extra DRC rules on its layout (0
  markers, run `extra-drc-l2`), integration notes and a metal-only trial.
- Release 2.1: `CTRL.HOLD` in both specifications, design review F1 to F7,
  the RTL, model, case and bench patches in `eco/hold/`, the change list on
  the spares and the metal-only stage, its sign-off configuration, the spare
  list with used cells marked, the list of masks that differ from 2.0, the
  gate-level run of the hold cases, integration notes and the record
  "Release 2.1 coefficient hold", and the release run (record "Release 2.1").
- Release 2.2: the locked limits with the power goal, the budget of release
  2.1 by unit, kind and register group, the power patch and bench patch in
  `lowpower/`, the specifications' sections, design review G1 to G5, the
  lock-step check against 2.1, the pin check against 2.0, its flow settings,
  sign-off configuration and steps, the stream-window power of 2.1 and 2.2,
  integration notes and the record "Release 2.2 power recovery". From the
  2.1 review, the combiner port moves are traced (record "Release 2.1
  coefficient hold", section Combiner port slack) and the kit's extra DRC
  rules were run on the 2.1 layout (0 markers, run `extra-drc-l2-metal`).
- Release 2.3: the locked limits at 135 MHz, release 2.2's timing budget at
  7.407 ns by path class, its own constraints with budgets as shares of the
  period, the speed patch and bench patch in `speed/`, synthesis for a 6.6 ns
  clock, the specifications' sections, design review H1 to H5, the lock-step
  check against 2.2 with its planted retiming fault, its flow settings,
  sign-off configuration and steps, power in both windows, integration notes
  and the record "Release 2.3 faster speed grade". From the 2.2 review, the
  kit's extra DRC rules ran on the 2.2 and 2.3 layouts (0 markers each, runs
  `extra-drc-l2-lp` and `extra-drc-l2-fast`). CI runs release 2.2's lock and
  bench only; its mutant draw, coverage, lock-step check and early flow run
  in `make lp-signoff`.

- Release 3.0: the locked limits with the macro-area bar and the die-area
  goal, its
  configuration, design file and build folder, the memory patch in `wide/`
  (one 512x32 pilot store, two 512x64 segment stores behind the new wrapper
  `xpic_sram_512x64`), the specifications' sections with its departure from
  the requirements' six SRAMs, design review I1 to I3, the lock-step check
  against 2.3 with both planted faults, the floorplan stage and check finding
  the macros by query, its own pin table and its check, its SRAM clock lead
  and slew settings, its detailed route above Metal1 (the cause of release
  2.3's driver-pin loops), its timing budgets by class with each SRAM's
  table, the outline fixed at RTL freeze from its first full pass, its
  sign-off steps and the record "Release 3.0 three wide SRAMs". The bench
  patch's held-term checker, bound into the averager, watched 92,965 takes of
  term 1 and 92,914 of term 3 in the twelve runs with no failure, and fails on
  both planted faults (`make wide-held`, `make wide-held-fault`). The kit's
  extra DRC rules ran on its layout (862 rules, 0 markers, run
  `extra-drc-l2-wide`), the hand-off views and their planted faults passed,
  and the release run passed (record "Release 3.0"). From the 2.3
  review, the power budget counts 2.3's new arithmetic registers, and each
  sign-off step removes its scratch folder when it ends. CI runs release 3.0's
  bench, mutants, coverage, lock-step check and early flow; release 2.3 keeps
  only its lock and bench in CI, and its mutants, coverage, lock-step check
  and early flow run in `make fast-signoff`.

Release 2.3 has no open item. On commit `ba08b9e`, whose flow and released
sources the later commits keep, `make fast-signoff` on a clean clone rebuilt
release 2.3's routed DEF as released (sha256 `c0343eb9`) with SIGNOFF PASS and
all 21 steps passed. On the same commit a clean clone rebuilt the routed DEFs of releases 1.0
(`515f040c`), 1.1 (`7c8250cc`), 2.0 (`63fa2ffc`), 2.1 (`57e30038`) and 2.2
(`bc3edeb6`) byte for byte. `.ci/run` on a clean clone of `ba08b9e` with an
empty `HOME` passed 27 of 27 steps in 483 s; later commits change only
documents.

Open in release 3.0, in `tb/pending`:

- `stage_margins_l2_wide`: in `wide4-65d0684` endpoints lose more than
  release 2.0's margins at placement (2.309 ns at the APB access clock gate's
  enable, against 2.1 ns), the clock tree (1.169 ns at 30 of the averager's
  phase-table registers, against 1.0 ns) and global route (1.463 ns at
  `apb_pready`, against 1.4 ns), with +0.570 ns of setup slack at sign-off.
  The phase-table nets, double-spaced as long nets, route in detail up to 2.8
  times their global length. Of three attempts, the tree's repair restricted
  to sizing was kept (it cured the output stage's 2.5 ns loss), a lower
  placement density did not route, and a global route with the spacing moved
  the loss to detailed routing (record "Release 3.0 three wide SRAMs",
  section Stage margins).

Known weaknesses:

- Five small Metal1 wire loops of 1.0, none an open or a short, are routed
  again in 1.1, `_03407_` without its double spacing (record "Release 1.1
  functional ECO", section Metal1 loops).
- The ECO's change list is chosen by simulation on random patterns, and only
  the equivalence proofs show it complete.
- The ECO moved the wires of 2,854 nets to reroute 480, and APB inputs lost
  up to 1.17 ns of setup slack (integration notes, section Release 1.1).
- A `SATURATED` read in the first cycle after a core reset ends with
  `apb_pslverr`, and a clear that keeps its own cycle's increment looks like
  one a cycle earlier (release 1.1 bench guide, Limits).
- Four mutants survive in the draw on the patched RTL, all in 1.0 logic, and
  the draw moves with the build folder's path (record "Release 1.1"). The
  derivative's four survivors are argued in its bench guide.
- The 1.0 stage margins rest on three runs and the ECO stage's on one. Wire
  capacitance was fitted on one layout, and resistance was not correlated
  (record "RC correlation").
- The spare groups reach every logic cell within 148.1 um of the 150 um
  allowed, measured from each group's middle, which legalization can move.
- The derivative's bench aims a cancelled solve at its last cycle only by a
  disabled start of frame (derivative bench guide), and its equivalence proof
  matches registers in settled mode (record "Two-lane derivative, first full
  pass").
- The derivative's stage margins are those of 1.0 and held on one run, with
  little headroom at global route (1.317 ns lost against 1.4 ns in `shift`)
  and after detailed routing (0.084 ns against 0.1 ns in `func`), so a later
  run can fail them (calibration tables, Stage setup margins).
- The derivative's port slack table comes from the project's own timing on
  the sign-off's wires, which reads up to 0.105 ns less slack than the
  sign-off (integration notes, Clocks and port timing).
- The metal-only trial was judged by the frozen check alone (record
  "Metal-only change trial").
- Release 2.1 lost 0.090 ns of `shift` setup slack on the bounded reset path
  to the coefficients, whose reset leaf also drives the new `frame_hold`
  reset (record "Release 2.1 coefficient hold").
- The 2.1 bench's trial of a `HOLD` write just before a start of frame expects
  it from the next frame, which is stricter than the specification's 600 ns
  rule allows, and the one-cycle copy of `HOLD` in the despreader is not aimed
  at (release 2.1 bench guide).
- The density rules were not run on any release, there is no metal fill, and
  the sign-off does not judge current density.
- Release 2.2's function is compared with 2.1's by a lock-step simulation.
  The sequential equivalence proof ended undecided at its budget, and the
  phase table's planted fault is caught only through unknown values in the
  four-state simulation (record "Release 2.2 power recovery", section
  Function check).
- Release 2.2's setup slack is +0.242 ns, against +0.331 ns in 2.0 and 2.1,
  and its sizing step was tried and not kept, since the netlist already uses
  the smallest allowed drives.
- Release 2.2's scan chains are stitched again, so its test patterns differ
  from 2.1's, and its spare plan has 107 groups against 2.0's 88.
- Release 2.3's function is compared with 2.2's by a lock-step simulation;
  the sequential equivalence proof ended undecided at its budget, and the
  planted late partial product is caught mostly through unknown values
  (record "Release 2.3 faster speed grade", section Function check).
- Release 2.3's stage margins are release 2.0's and held on one run, with
  0.125 ns of headroom at global route and 0.180 ns at the clock tree.
- Release 2.3 keeps three Metal1 wire loops at drivers' pins, none an open or
  a short, since routing them again moved a neighbouring long net past the
  routed stages' margin (record "Release 2.3 faster speed grade", section
  Layout).
- Release 2.3's worst path is the correlator's accumulate (+0.578 ns), a class
  that its synthesis clock closes and no RTL change took; a precomputed
  select was tried and gained nothing.

- Release 3.0's function is compared with 2.3's by a lock-step simulation;
  the sequential proof ended undecided at once, since the two designs'
  macros cannot be paired, and the swapped segment halves are missed by 4 of
  the 23 runs (record "Release 3.0 three wide SRAMs", section Function
  check). Its averager takes terms 1 and 3 from the macro's held output; the
  held-term checker watches that in the project's bench runs only, not in
  the sign-off's bench, gate-level runs or mutant draw, and no run reaches
  the specification's exception of a read lost to a write (bench guide,
  section Held terms).
- Release 3.0's bench takes about 200 s in the sign-off's simulator (336 s in
  the release run beside another sign-off), over
  the 40 s it asks for, as release 2.3's (155 s) already did. Its aimed
  checks (an abandon on a held term, a core reset around a pilot write) rest
  on latencies measured once, so a one-cycle change would move the aim
  without failing (bench guide, section Wide memories).
- Release 3.0's layout has no density check or fill, and its stage margins
  rest on its own runs of one layout.

## Running it

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, KLayout, Verilator, `patch`, the IHP SG13G2 kit
in `$PDK_ROOT` and the installed flow's copy of its views in `$FLOW_HOME`.

| command | what it does | time |
|---|---|---|---|
| `make ci` | the test command: lock and bench of every release, mutants and coverage of 1.0, 1.1, 2.0, 2.1 and 3.0, early flow and checks of 1.0, 2.0 and 3.0, and 3.0's lock-step and held-term checks; release 2.3's mutants, coverage, lock-step check and early flow run in `make fast-signoff` | 8 to 13 min |
| `make final` | release 1.0 from synthesis to GDS in `build/xpic/` | 6 min |
| `make handoff`, `make eco-handoff` | hand-off views of 1.0 or 1.1, checked against the layout | 1 min after the layout |
| `make signoff` | release 1.0: `final`, the sign-off run, hand-off views and own checks | 25 min |
| `make eco-final` | release 1.1: patched copy, change list and ECO stage in `build/xpic_eco/` | 6 min after `final` |
| `make eco-signoff` | release 1.1, as `make signoff`, with the bench at two lanes | 20 min after `final` |
| `make synth bench CHIP_LANES=2` | the released RTL at two lanes, synthesis and twelve bench runs | 1 min |
| `make l2-final` | the derivative from synthesis to GDS in `build/xpic_l2/` | 15 min |
| `make l2-signoff` | the derivative, as `make signoff`, with the planted view faults and the port slack table | 46 min |
| `make l2-TARGET` | any target above on the derivative, such as `l2-place` | |
| `make l2-metal-trial` | a metal-only change on a copy of the routed derivative | 3 min after `l2-final` |
| `make hold-layout` | release 2.1: the change list on a copy of the routed derivative in `build/xpic_l2_metal/` | 1 min after `l2-final` |
| `make hold-signoff` | release 2.1, as `make l2-signoff`, with the mask list, the spare use and the gate-level hold runs | 52 min, 25 after `l2-final` |
| `make hold-TARGET` | any target above on release 2.1's folder, such as `hold-bench` | |
| `make lp-final` | release 2.2 from synthesis to GDS in `build/xpic_l2_lp/` | 17 min |
| `make lp-lockstep` | release 2.2's RTL against 2.1's, side by side on the bench and random runs | 2 min |
| `make lp-signoff` | release 2.2, as `make l2-signoff`, with the pin check, the gate-level runs, the lock-step check, the power budget, the stream-window power and the early flow, whose placement checks CI no longer runs for 2.2 | 90 min, with 2.0's layout for the pin check |
| `make lp-TARGET` | any target above on release 2.2's folder, such as `lp-place` | |
| `make timing-budget-lp` | release 2.2's routed layout timed at 135 MHz on the sign-off's extraction, failing endpoints grouped by path class | 3 min after `lp-final` |
| `make fast-final` | release 2.3 from synthesis to GDS in `build/xpic_l2_fast/` | 18 min |
| `make fast-lockstep`, `make fast-lockstep-fault` | release 2.3's RTL against 2.2's, side by side on the bench and random runs, and with a partial product planted a cycle late | 1 min each |
| `make fast-signoff` | release 2.3, as `make lp-signoff`, with the planted lock-step fault and the early flow (placed floorplan check, equivalence and early sign-off), which CI no longer runs for 2.3 | 90 min, with 2.0's layout for the pin check |
| `make fast-TARGET` | any target above on release 2.3's folder, such as `fast-place` | |
| `make fast-lock-bench` | release 2.3's lock, design file and bench alone, as CI runs them | 2 min |
| `make wide-final` | release 3.0 from synthesis to GDS in `build/xpic_l2_wide/` | 13 min |
| `make wide-lockstep`, `make wide-lockstep-fault` | release 3.0's RTL against 2.3's, side by side on the bench and random runs, and with a segment word's halves or the pilot word's polarizations swapped | 2 min each |
| `make wide-pins`, `make wide-pins-fault` | release 3.0's pins against its own table `wide/pins.csv`, and with one pin moved | 1 min after the layout |
| `make timing-budget-wide-placed`, `make timing-budget-wide` | release 3.0's placed layout after the clock tree, or its routed layout on the sign-off's extraction, by path class with each SRAM's lead, read and input hold | 2 min after the layout |
| `make wide-held`, `make wide-held-fault` | release 3.0's twelve bench runs with the held-term checker bound into the averager, and with a segment write moved into the held cycle or onto a read | 1 min each |
| `make wide-signoff` | release 3.0, as `make fast-signoff` without the pin check against release 2.0, with its own pin table, lock-step faults, held-term check, power budget and stream-window power | 36 min |
| `make wide-TARGET` | any target above on release 3.0's folder, such as `wide-place` | |

A sign-off step that a full disk or a lack of memory stops is started again
from a new clean clone, never in the clone that it stopped in; each step of
`checks/signoff.sh` runs with a scratch folder of its own, which it removes
when it ends.

You must run the sign-off with `HOME` set, to an empty folder if you like,
because its LVS runs Magic, which crashes (exit -11) without it. `build/` may
be a link to a folder elsewhere.

## Where things are

| folder | content |
|---|---|---|
| `doc/` | specifications, design review, integration notes, calibration, and the generator of the port slack table |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, cases and simulations of release 1.0 |
| `eco/` | release 1.1's patches and design description |
| `derivative/` | the derivative's patches and design description |
| `eco/hold/` | release 2.1's patches, design description and change list |
| `lowpower/` | release 2.2's power and bench patches and design description |
| `speed/` | release 2.3's speed and bench patches and design description |
| `wide/` | release 3.0's memory and bench patches, design description and pin table |
| `constraints/` | SDC for the modes `func` and `shift`, and release 2.3's own in `constraints/fast/` |
| `flow/` | technology set-up, one script per flow stage, the functional ECO and the metal-only change |
| `checks/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table `README.rst`, records `*.rst`, recorded figures `signoff.csv` |
| `tools/` | everything that names the tools, with their versions |

The ECO is described in the records "Release 1.1 functional ECO" and
"Release 1.1", and the derivative in "Two-lane derivative, first full pass",
"Two-lane derivative on its own outline", "Metal-only change trial",
"Releases 1.0 and 1.1 beside the derivative" and "Release 2.0", and release
2.1 in "Release 2.1 coefficient hold" and "Release 2.1", release 2.2 in
"Release 2.2 power recovery" and "Release 2.2", and release 2.3 in "Release
2.3 faster speed grade" and "Release 2.3", and release 3.0 in "Release 3.0
three wide SRAMs" and "Release 3.0". Each release's hand-off is in
`doc/integration.rst`, and the derivative's design in the section "Two-lane
derivative" of `doc/spec.rst`.

`make fast-readme-picture` and `make wide-readme-picture` draw the pictures above, `make lp-readme-picture` that of 2.2, and `make readme-picture`,
`make eco-readme-picture` and `make l2-readme-picture
README_PICTURE=doc/images/xpic_l2_routed.png` those of 1.0, 1.1 and 2.0.
