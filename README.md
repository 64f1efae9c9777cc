# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the Walsh-Hadamard
spread frame headers, and subtracts the estimated cross-polar part from each
despread symbol. It is one flat level, `xpic`, with six SRAMs, built in IHP
SG13G2 at 115 MHz with one chip lane (`CHIP_LANES = 1`). Release 1.1 adds the
`SATURATED` register, a count of the output symbols that saturation clipped,
by a functional ECO on the routed layout of release 1.0. The derivative of
release 2.0 is the same design at two lanes, with the function of 1.1, on an
outline of its own and with spare cells for later metal-only changes.

![Routed layout of xpic release 1.1: pilot and segment stores in two rows along the north and south edges, logic between them](doc/images/xpic_eco_routed.png)

**Status: both releases are signed off. The two-lane derivative of release
2.0 passes its sign-off on its own outline (run `l2-46f884d`); release 2.0
itself is not marked.**

- **Release 1.0:** commit `31275fd`, run `release-31275fd` (`make signoff
  SIGNOFF_FLAGS=--release` from a clean clone), SIGNOFF PASS with 30 checks
  and every project check passing. Its record is run `final-631c34c`.
- **Release 1.1:** commit `abcbf93`, run `release11-abcbf93` (`make eco-signoff
  SIGNOFF_FLAGS=--release` from a clean clone), SIGNOFF PASS with
  31 checks, the lock and record checks included, and all 9 project steps
  passing. On another clean clone of the same commit, release 1.0's `make
  signoff` (run `signoff-abcbf93`) gave SIGNOFF PASS with 30 checks, its
  record check included, and all 8 project steps passing. The 1.1 record is
  run `eco-5e929c5` (commit `5e929c5`, `make eco-signoff
  SIGNOFF_FLAGS=--record`), whose figures are below. The record file
  `runs/signoff.csv` holds both releases' figures, by configuration name.
- **Beside the derivative:** on a clean clone of commit `46f884d`, `make
  signoff` and `make eco-signoff` (runs `signoff-46f884d` and `eco-46f884d`)
  gave SIGNOFF PASS with 30 and 31 checks, record checks included, and all
  their project steps passing (record "Releases 1.0 and 1.1 beside the
  derivative").

## Targets and measured results

| target | specification | release 1.0, `final-631c34c` | release 1.1, `eco-5e929c5` |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.695 ns, setup slack >= 0 | +0.991 ns | +0.884 ns |
| hold, fast corner | slack >= 0 | +0.079 ns | +0.079 ns |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes (shift setup +4.180 ns, hold +0.104 ns) | met in both modes (shift setup +4.148 ns, hold +0.104 ns) |
| throughput | 1 chip per lane per polarization per cycle | 1.000 | 1.000 (bench `workload`) |
| chip in to symbol out | at most 8 cycles | 6 | 6 (bench `workload`) |
| size | about 32,000 cells | 27,825 cells at one lane; 38,337 at two (`lanes2-602f3b6`) | 27,859 cells synthesized from the patched RTL; 31,580 placed |
| SRAMs | 2 x 512x16, 4 x 512x32 | 409,498 um2 of macros | unchanged |
| outline | 1.5 : 1 at 54%, die area 1,788,000 to 1,792,000 um2 | die 1,638.72 x 1,092.42 um (1,790,170 um2), 53.8% | unchanged, 53.9% |
| standard-cell area | | 488,358 um2 | 490,351 um2 |
| pin sides, macro rows and orientation, chains, routing layers | as the specification's floorplan | all pass | all pass |
| scan | eight chains, by domain | 7 x 452 or 453 flops on `clk`, 188 on `apb_pclk` | 452 to 456 flops on `clk`, 188 on `apb_pclk`; shift simulation passes |
| signal layers, grid layers | Metal1 to Metal5; Metal5, TopMetal1, TopMetal2 | no signal above Metal5 | unchanged |
| static IR drop | within 3% per rail | 0.076% (0.91 mV) | 0.076% (0.91 mV) |
| DRC, LVS | no violation | 0 markers, LVS 11 of 11 | 0 markers, LVS 11 of 11 |
| RC correlation | median within 10%, 90% of nets within 20% | median -0.9%, 90th percentile 12.6% (5,212 nets) | median -1.8%, 90th percentile 13.4% (5,389 nets) |
| setup margin per stage | no endpoint loses more than its stage's margin | holds at every stage | the ECO stage loses at most 0.050 ns against its 0.1 ns margin, in `func` and `shift` |
| testbench quality | | mutants 90% and 95%, lines and branches 100% | mutants 90% and 95%, lines and branches 100% (patched RTL) |
| power (workload) | | 20.9 mW | 21.1 mW |

## The release 1.1 ECO

The change is made on the routed 1.0 database by one scripted stage (`make
eco-layout`, `flow/functional_eco.tcl`). The RTL, model, case and bench
changes are patches in `eco/`, which make applies to a copy in
`build/xpic_eco/src/`. The sign-off configuration `signoff/xpic_eco.toml`
includes the same limits, and its frozen table keeps the ports, pins, pin
order, outline, placement and clock tree of release 1.0, except the ECO's own
cells, its new flops and the gates it swept. The run record "Release 1.1
functional ECO" gives the method and what failed on the way.

| figure | bound | `eco-5e929c5` |
|---|---|---|
| cells added (copied logic, 17 flops, ties, tree buffers) | at most 350 | 333 |
| cells removed (gates swept) | at most 216 | 216 |
| cells resized, moved | 0 | 0, 0 |
| nets rerouted (sign-off's count) | at most 3,000 | 2,854 |
| new flops per scan chain | at most 3 | 0, 3, 3, 3, 3, 3, 2, 0 |
| equivalence with the patched RTL and its synthesis | proved | `equiv`, `rtl` and the project's proof pass |
| run time of the stage | | 221 s |

## The two-lane derivative (release 2.0, under way)

![Routed layout of the two-lane derivative: the same macro rows on a wider outline, spare groups over every row](doc/images/xpic_l2_routed.png)

The derivative is the same design at `CHIP_LANES = 2`, with the function of
release 1.1, so it takes an 80-bit beat in every cycle. Its sources are the
released RTL, bench, model and cases with the patches of `eco/` and of
`derivative/` applied to a copy in `build/xpic_l2/src/`. Its configuration is
`signoff/xpic_l2.toml`, which includes the locked
`signoff/xpic_l2.limits.toml`, and its flow runs the released stage scripts
with `flow/settings_l2.tcl`, a stage that places spare cells, and lane
stripes for global placement. Its outline was fixed from its first full pass
(run `l2-pass1-b8a6fe0`), and its die-area goal is not yet in its limits.

| target | specification | `l2-46f884d` |
|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.695 ns, setup slack >= 0 | +0.331 ns |
| hold, fast corner | slack >= 0 | +0.083 ns |
| scan shift, 40 ns | setup and hold >= 0 | +2.886 ns, +0.083 ns |
| throughput | 1 chip per lane per polarization per cycle | 1.000 (bench `workload`) |
| chip in to symbol out | at most 8 cycles | 6 |
| size | about 32,000 cells, ceiling 64,000 | 38,802 cells synthesized, 44,820 placed with 1,056 spare cells |
| outline | 1.5 : 1 at 54% from the first full pass | die 1,789.92 x 1,194.48 um (2,138,024 um2), core 1.4985 : 1, 54.1% |
| standard-cell area | | 675,369 um2, spares 21,715 um2 |
| spare cells | groups on a grid of at most 150 um, every logic cell within 150 um | 88 groups (83 on `clk`, 5 on `apb_pclk`), farthest logic cell 148.1 um |
| scan | eight chains, by domain | 591 or 592 flops on `clk` in chains 0 to 6, 198 on `apb_pclk`; shift simulation passes |
| pin sides, pin halves, macro rows, routing layers | as the specification's floorplan | all pass; 98.7% of each lane's registers in its stripe |
| static IR drop | within 3% per rail | 0.069% (0.83 mV) |
| DRC, LVS | no violation | 0 markers, LVS 11 of 11, no wire loop |
| RC correlation | median within 10%, 90% of nets within 20% | median -5.0%, 90th percentile 14.4% (7,486 nets) |
| setup margin per stage | no endpoint loses more than its stage's margin | holds with the release 1.0 margins, in `func` and `shift` |
| power (workload) | | 30.5 mW |

The figures come from the whole sign-off run `l2-46f884d` (`make
l2-signoff-run SIGNOFF_FLAGS=--record` on commit `46f884d`, SIGNOFF PASS with
29 checks), whose figures `runs/signoff.csv` keeps under `xpic_l2`, and from
the project's own steps on the same layout, which all pass. On a clean clone
of commit `6051e7d`, `make l2-signoff` (run `l2signoff-6051e7d`) rebuilt the
same layout byte for byte and gave SIGNOFF PASS with 30 checks, its record
check included, and all 8 project steps passing, in 39 minutes. Commit `46f884d`
routes the router's three Metal1 loops again in the ECO stage; the runs before
it (`l2-f15fbd9`, `l2-5fcee50`) gave the same timing with the loops in place.

A trial of a metal-only change (`make l2-metal-trial`) wired one spare
buffer into a net on a copy of the routed derivative, with every other net
held as fixed wiring. Only the three changed nets were rerouted, and the
frozen check with `base_layers` and the TopMetal1 and TopMetal2 layers
passed (record "Metal-only change trial").

## Closed and open

Release 1.0 froze its RTL at commit `989b9dc`, with one change after it for
review case S5 (commit `37c723b`). Release 1.1 changes nothing in `rtl/`,
`tb/`, `model/` or `tests/`: its changes are the patches in `eco/`.

Closed for release 1.1: the register and its counting rule in the interface
specification and the specification, design review E1 to E3, the model and
case patches, the bench patch with its new tests at one and two lanes, the
ECO stage with its own chain report, the ECO's sign-off configuration with
its frozen table and goals, the hand-off views of the ECO layout with the
same checks, the integration notes for 1.1, and the five Metal1 loops of 1.0,
rerouted in the ECO. CI runs the patched RTL's bench, mutants and coverage
besides the 1.0 steps.

Closed for the derivative, in this job: its sources as patches on a copy at
two lanes, its configuration with the locked limits, its section of the
specification with the outline rule and figures, design review D1 to D5,
the lane pin halves and stripes, the spare-cell stage with its report and
planted fault in the floorplan and scan check, chains with every spare
flip-flop, its own make targets and sign-off steps (`make l2-signoff`), the
full flow and a whole sign-off run that passes (`l2-46f884d`), the project's
own checks on the same layout, the bench additions that catch `!kill` stuck
at 1 and the lane 1 clip flag (as `derivative/tb.patch`), the router's three
Metal1 loops rerouted in the ECO stage, and the trial of a metal-only change.
CI runs the derivative's function checks, flow to detailed placement,
equivalence proof, early run and floorplan check beside the released steps.
The kit's extra DRC rules were run on the release 1.1 layout, with no marker.

Open for release 2.0: the derivative's die-area goal joins its locked limits,
then the release run itself. The integration notes have no section for the
derivative yet.

No item is pending, so the project has no `signoff/pending`. Known weaknesses:

- Release 1.0's layout holds five small Metal1 wire loops, on nets `_07972_`,
  `_08594_`, `_20002_`, `_21119_` and `_03407_`, which the router's wiring
  check lists at the finish and ECO stages. At each, the detailed router
  reached the driving cell's output pin at two points, so the pin's own metal
  closes a ring of redundant wire. None is an open or a short, and 1.0's DRC
  and LVS passed with them. Release 1.1 routes them again and has none; one of
  them, `_03407_`, lost its double spacing to clear its loop.
- The ECO's change list is chosen by simulation on random patterns; only the
  equivalence proofs of the result show that it is complete.
- The ECO moved the wires of 2,854 nets, far more than the 480 it
  rerouted itself, because the detailed router moves neighbouring wires to
  clear the spacing of the new routes. The APB address and write-data inputs
  lost up to 1.17 ns of setup slack (4.58 ns is left at the slow corner),
  which the integration notes list.
- The bench reads 0x02C in the first cycle after a core reset, but that read
  always ends with `apb_pslverr`, so the cleared count is only shown by a
  later read. A clear that keeps the increment of its own cycle is not told
  apart from a clear one cycle earlier (bench guide, Limits).
- Four mutants survive in the sign-off's draw on the patched RTL, all in 1.0
  logic, and the draw moves with the build folder's path. In `eco-5e929c5`
  all four (`seg_ren`, a phase-table reset bit, `core_up` in the request
  toggles, `pa_wdata`) are argued equivalent in the release 1.1 bench guide.
  In `release11-abcbf93` `!kill` stuck at 1 in the estimator's `solve_done`
  takes the place of `core_up`; it changes a solve cancelled in its last
  cycle, which no run aims at.
- The stage margins rest on three runs for 1.0 and one run for the ECO stage.
  The wire capacitance was fitted on one layout, and resistance was not
  correlated.
- The derivative's spare groups reach every logic cell within 148.1 um of
  the 150 um allowed. The reach is measured from the middle of each group,
  so a tile grid of 144 um leaves little room once legalization moves a
  group.
- The derivative's bench aims a cancelled solve at its last cycle only with
  a disabled start of frame, not with a pilot write, whose cycle the ports
  cannot set (derivative bench guide). Its equivalence proof matches
  registers in settled mode rather than one to one, because the spare flops
  have no partner in the RTL; the sign-off's `equiv` and `rtl` checks pass
  on the same netlist.
- The derivative's stage margins are those of release 1.0, and held on one
  run; its global-route loss (1.32 ns) comes within 0.08 ns of its margin,
  and its routed stages' loss (0.084 ns) within 0.016 ns.
- The metal-only trial was judged by the frozen check alone, and its goal on
  nets rerouted is shown, not judged, since a frozen-only run leaves goals out.
- The kit's density rules were not run, and the block has no metal fill. The
  sign-off does not judge current density.

## Running it

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, KLayout, Verilator, `patch`, the IHP SG13G2 kit
in `$PDK_ROOT` and the installed flow's copy of its views in `$FLOW_HOME`.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: bench, mutants and coverage of 1.0, of the patched RTL and of the derivative through the sign-off command; for 1.0 and, side by side, for the derivative, the flow to detailed placement, the equivalence proof, the sign-off's early run, and the floorplan and scan checks with their planted faults; for 1.0 the scan shift and four-state simulations | about 15 minutes |
| `make final` | release 1.0: synthesis to GDS, layout pictures and views in `build/xpic/` | about 6 minutes |
| `make handoff` | every hand-off view of release 1.0 in `build/xpic/handoff/`, checked against the layout | about 1 minute after `make final` |
| `make signoff` | release 1.0: `make final`, the whole sign-off run, the hand-off views and the project's own checks | about 25 minutes |
| `make eco-final` | release 1.1: the patched copy, its synthesis and change list, the ECO stage on the 1.0 layout (built first if missing), GDS, views and pictures in `build/xpic_eco/` | about 6 minutes after `make final` |
| `make eco-handoff` | every hand-off view of release 1.1 in `build/xpic_eco/handoff/`, with the same checks | about 1 minute after `make eco-final` |
| `make eco-signoff` | release 1.1: `make eco-final`, the sign-off run of `signoff/xpic_eco.toml`, the hand-off views, the project's own checks and the bench at two lanes | about 20 minutes after `make final` |
| `make synth bench CHIP_LANES=2` | the released RTL at two lanes: synthesis and its twelve testbench runs | about 1 minute |
| `make l2-final` | the two-lane derivative: patched copy, synthesis to GDS, views and pictures in `build/xpic_l2/` | about 15 minutes |
| `make l2-signoff` | the derivative: `make l2-final`, its whole sign-off run, hand-off views and own checks | about 40 minutes |
| `make l2-TARGET` | any target above on the derivative's folder, such as `l2-place` or `l2-check-floorplan` | |
| `make l2-metal-trial` | the metal-only change on a copy of the routed derivative, and its frozen check | about 3 minutes after `make l2-final` |

The sign-off's LVS runs Magic, which crashes (exit -11) when `HOME` is not
set, so run the sign-off with `HOME` set, to an empty folder if you like.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files, and a stage is redone only when the content of its inputs
changes.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, calibration tables |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, case files and own simulations of release 1.0 |
| `eco/` | release 1.1's patches to the RTL, model, cases and testbench, and its design description |
| `derivative/` | the two-lane derivative's patches (lane count, bench) and its design description |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | technology set-up generator, one script per flow stage, and the functional ECO |
| `checks/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configurations of both releases and the locked limits |
| `runs/` | run table and records |
| `tools/` | everything that names the tools, with their versions |

The first picture above is drawn from the GDS of the ECO layout by `make
eco-readme-picture` (`flow/gds_picture.py`); `make readme-picture` draws that
of release 1.0, and `make l2-readme-picture
README_PICTURE=doc/images/xpic_l2_routed.png` that of the derivative.
