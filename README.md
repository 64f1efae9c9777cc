# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the Walsh-Hadamard
spread frame headers, and subtracts the estimated cross-polar part from each
despread symbol. It is one flat level, `xpic`, built in IHP SG13G2 with six
SRAMs at 115 MHz. Releases 1.0, 1.1 and 1.2 have one chip lane and the
others two, and releases 2.3, 2.4 and 3.0 to 3.2 run at 135 MHz. Release 3.0
replaces the six SRAMs by three of the same depth and twice the width. It is a
cost-down derivative that departs on purpose from the requirements' list of
six SRAMs and keeps the stores' capacity, word layout and access, while
releases 1.0 to 2.4 remain the six-SRAM block of the requirements. Release
3.1 is release 3.0 laid out again, a drop-in with the same pins, so that each
stage's timing predicts the routed timing. Release 3.2 is release 3.1 changed
by a functional ECO, so that a core access set up as the core's reset ends
waits and completes instead of ending with `apb_pslverr`. Releases 1.2 and
2.4 make the same change on the layouts of releases 1.1 and 2.3. Each of the
three replaces the release that it changes, and releases 1.0, 2.0 to 2.2 and
3.0 keep the fault (see Open items). Each release is described in the
[XPIC release notes](doc/release_notes.rst).

| release | level | change | make targets | commit | release run | status |
|---|---|---|---|---|---|---|
| 1.0 | `xpic` | one chip lane | `final`, `signoff` | `31275fd` | `release-31275fd` | signed off |
| 1.1 | `xpic_eco` | `SATURATED` by functional ECO | `eco-final`, `eco-signoff` | `abcbf93` | `release11-abcbf93` | signed off, replaced by 1.2 (core access refused after a core reset) |
| 1.2 | `xpic_eco_access` | core access waits as the core's reset ends, by functional ECO on 1.1 | `access12-final`, `access12-signoff` | `fdb9ec8` | `release12-fdb9ec8` | signed off |
| 2.0 | `xpic_l2` | two lanes, own outline, spare cells | `l2-final`, `l2-signoff` | `1bf22d5` | `release2-1bf22d5` | signed off |
| 2.1 | `xpic_l2_metal` | `CTRL.HOLD` in metal only | `hold-layout`, `hold-signoff` | `8a8c994` | `release21-8a8c994` | signed off |
| 2.2 | `xpic_l2_lp` | 48 clock gates | `lp-final`, `lp-signoff` | `9c65bbc` | `release22-9c65bbc` | passes sign-off, stage margins open |
| 2.3 | `xpic_l2_fast` | 135 MHz | `fast-final`, `fast-signoff` | `c906955` | `release23-c906955` | signed off, replaced by 2.4 (core access refused after a core reset) |
| 2.4 | `xpic_l2_fast_eco` | core access waits as the core's reset ends, by functional ECO on 2.3 | `access24-final`, `access24-signoff` | `65b2d85` | `release24-65b2d85` | signed off |
| 3.0 | `xpic_l2_wide` | three wide SRAMs, own outline | `wide-final`, `wide-signoff` | `ba08b9e` | `release30-ba08b9e` | passes sign-off, stage margins open |
| 3.1 | `xpic_l2_wide_b` | 3.0 laid out again with predictable stages | `wideb-final`, `wideb-signoff` | `f2ffb82` | `release31-f2ffb82` | signed off, stage margins not set anew, replaced by 3.2 (core access refused after a core reset) |
| 3.2 | `xpic_l2_wide_b_eco` | core access waits as the core's reset ends, by functional ECO on 3.1 | `access-final`, `access-signoff` | `143c5ee` | `release32-143c5ee` | signed off |

A release run is the release's sign-off target with
`SIGNOFF_FLAGS=--release` on a clean clone.

<img src="doc/images/xpic_l2_wide_b_eco_routed.png" width="400" alt="Routed layout of release 3.2, run access-fa98f79">

*Release 3.2, release 3.1's layout after the functional ECO, run `access-fa98f79`*

## Targets and measured results

| target | specification | 1.0, `final-631c34c` | 1.1, `eco-5e929c5` | 1.2, `access12-00897d4` | 2.0, `release2-1bf22d5` | 2.1, `hold-8a0f8cf` | 2.2, `lp7-f764f2d` | 2.3, `fast2-9860cfb` | 2.4, `access24-19fdae3` | 3.0, `wide4-65d0684` | 3.1, `wideb3-6806e06` | 3.2, `access-fa98f79` |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| core clock setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns (2.3, 2.4 and 3.0 to 3.2: 7.407 ns), slack >= 0 | +0.991 ns | +0.884 ns | +0.884 ns | +0.331 ns | +0.331 ns | +0.242 ns | +0.578 ns | +0.574 ns | +0.570 ns | +0.573 ns | +0.573 ns |
| hold, fast corner | >= 0 | +0.079 ns | +0.079 ns | +0.079 ns | +0.083 ns | +0.083 ns | +0.071 ns | +0.082 ns | +0.083 ns | +0.086 ns | +0.073 ns | +0.073 ns |
| scan shift (40 ns) setup, hold | >= 0 | +4.180, +0.104 ns | +4.148, +0.104 ns | +4.077, +0.104 ns | +2.886, +0.083 ns | +2.796, +0.083 ns | +4.439, +0.071 ns | +2.629, +0.092 ns | +2.586, +0.092 ns | +2.534, +0.086 ns | +2.548, +0.073 ns | +2.483, +0.073 ns |
| throughput | 1 chip per lane per polarization per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| latency, chip in to symbol out | at most 8 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| cells synthesized, placed | about 32,000 (2.0 at most 64,000) | 27,825, 31,463 | 27,859, 31,580 | 27,985, 31,585 (13 added, 8 removed by the ECO) | 38,802, 44,820 | 44,820 placed, as 2.0; 38,492 in the changed copy's own synthesis | 36,271, 42,884 | 37,730, 43,388 | 37,674, 43,395 (11 added, 4 removed by the ECO) | 37,603, 43,537 | 37,603, 44,074 | 37,602, 44,087 (16 added, 3 removed by the ECO) |
| outline, die | 1.5 : 1; 2.0 die area 2,136,000 to 2,140,000 um2 | 1,638.72 x 1,092.42 um | unchanged | unchanged | 1,789.92 x 1,194.48 um (2,138,024 um2) | unchanged | as 2.0 | as 2.0 | as 2.0 | 1,774.56 x 1,183.14 um (2,099,553 um2), own outline | as 3.0 | as 3.0 |
| standard-cell area |  | 488,358 um2 | 490,351 um2 | 490,527 um2 | 675,369 um2 | 675,369 um2 | 662,042 um2 | 685,332 um2 | 685,513 um2 | 684,208 um2 (macros 379,925 um2) | 692,119 um2 (macros 379,925 um2) | 692,402 um2 (macros 379,925 um2) |
| utilization | 54% | 53.8% | 53.9% | 53.9% | 54.1% | 54.1% | 53.4% | 54.6% | 54.6% | 54.1% | 54.5% | 54.5% |
| static IR drop | within 3% per rail | 0.076% | 0.076% | 0.076% | 0.069% | 0.069% | 0.063% | 0.060% | 0.060% | 0.079% | 0.080% | 0.080% |
| DRC, LVS | no violation | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 |
| kit's extra DRC rules, run on their own | no violation | 0, `extra-drc-final` | 0, `extra-drc-eco` | 0, `extra-drc-access12` | 0, `extra-drc-l2` | 0, `extra-drc-l2-metal` | 0, `extra-drc-l2-lp` | 0, `extra-drc-l2-fast` | 0, `extra-drc-access24` | 0, `extra-drc-l2-wide` | 0, `extra-drc-l2-wide-b` | 0, `extra-drc-access` |
| RC correlation, median and 90th percentile | within 10%, 20% | -0.9%, 12.6% | -1.8%, 13.4% | -1.8%, 13.4% | -5.0%, 14.4% | -5.1%, 14.6% | -4.3%, 13.3% | -2.7%, 11.7% | -2.7%, 11.8% | -4.2%, 14.2% | -2.7%, 11.3%; spaced -2.6%, 11.0%, unspaced -5.3%, 14.7% | -2.7%, 11.3% |
| stage margins | no endpoint over its margin | held | ECO stage 0.050 of 0.1 ns | ECO stage 0.027 ns (`func` and `shift`) of 0.1 ns | held with the 1.0 margins | metal stage 0.034 of 0.1 ns | `route_global` 1.409 of 1.4 ns at one endpoint, open | held with the 2.0 margins | ECO stage 0.024 ns (`func`) and 0.058 ns (`shift`) of 0.1 ns | placement, clock tree and global route over (2.309, 1.169, 1.463 ns against 2.1, 1.0, 1.4), open | held with the 2.0 margins (1.507, 0.900, 0.818, 0.043 ns); not set anew | ECO stage 0.028 ns (`func`) and 0.038 ns (`shift`) of 0.1 ns |
| power (workload) |  | 20.9 mW | 21.1 mW | 21.1 mW | 30.5 mW | 30.5 mW | 24.4 mW (goal at most 27.4) | 29.8 mW at 135 MHz (goal at most 32.16) | 29.8 mW at 135 MHz (goal at most 32.16) | 29.4 mW at 135 MHz (goal at most 32.16) | 29.9 mW at 135 MHz (goal at most 32.16) | 29.9 mW at 135 MHz (goal at most 32.16) |
| spare cells | a group within 150 um of every logic cell | none | none | none | 88 groups, 1,056 cells, 148.1 um | 20 used, 1,036 free | 107 groups, 1,284 cells, 137.0 um | 107 groups, 1,284 cells, 134.9 um | 2.3's, 107 groups, none used | 104 groups, 1,248 cells, 132.9 um | 104 groups, 1,248 cells, 131.2 um | 3.1's, 104 groups, none used |
| testbench (mutants, lines, branches) |  | 90% and 95%, 100%, 100% | the same on the patched RTL | 90% and 95%, 100%, 100% (with its bench patch) | 90% and 95%, 100%, 100% | 90% and 95%, 100%, 100% | 93% and 95%, 100%, 100% | 93% and 100% (97% with the bench patch, release run), 100%, 100% | 97% and 100%, 100%, 100% (with its bench patch) | 100% and 100%, 100%, 100% (with its bench patch) | 100% and 100%, 100%, 100% (3.0's bench patch) | 100% and 100%, 100%, 100% (with its bench patch) |

Each column comes from the recorded run named in its heading, made on the
commit that ends the run's name. Run `wide4-65d0684` was made on `65d0684`,
whose layout is that of `625d16a`, and run `wideb3-6806e06` on `64b1843`,
whose layout is that of `6806e06`. Run `access-fa98f79` was made on
`fa98f79`, and the release run `release32-143c5ee` rebuilt its routed DEF byte
for byte. Runs `access12-00897d4` and `access24-19fdae3` were made on their
commits, with release 1.1's and 2.3's layouts rebuilt as released, and the
release runs `release12-fdb9ec8` and `release24-65b2d85` rebuilt their routed
DEFs byte for byte. The extra DRC row gives the runs of the
kit's extra rules, which the sign-off leaves out for a block of this size
(record "Extra DRC rules"). Every release run checked its figures
against its release's record, and the 2.0 column is release 2.0's own
release run, whose layout equals that of its recorded run `l2-46f884d`.

## Open items

- Releases 1.0 to 3.1 refuse a core access set up after the core has left
  reset but before the APB side sees it, 2 to 3 `apb_pclk` edges later: it
  ends with `apb_pslverr`, a read returns 0 and a `PILOT` write is lost. Their
  benches also pass a configuration write with up to 16 wait states, and
  accept either outcome of a core access just after a core reset. Releases
  1.2, 2.4 and 3.2 mend both on the layouts of releases 1.1, 2.3 and 3.1.
  Releases 1.0, 2.0, 2.1, 2.2 and 3.0 are not mended, and with them software
  repeats a core access that ends with `apb_pslverr` or waits 180 ns after
  `rst_n` rises (release notes, section Weaknesses of releases 1.0 to 3.1).
- Release 2.2's global route loses 1.409 ns at one endpoint against its
  1.4 ns margin in run `lp7-f764f2d` (`stage_margins_l2_lp` in `tb/pending`,
  record "Release 2.2 power recovery", section Stage margins).
- Release 3.0's placement, clock tree and global route lose up to 2.309,
  1.169 and 1.463 ns against 2.1, 1.0 and 1.4 ns in run `wide4-65d0684`
  (`stage_margins_l2_wide` in `tb/pending`, record "Release 3.0 three wide
  SRAMs", section Stage margins).
- The density rules and metal fill were not run on any release (record
  "Release 3.0", section Not run), and the sign-off does not judge current
  density (record "Release 2.1", section Not run).
- The sequential equivalence of releases 2.2, 2.3 and 3.0 with their
  predecessors is not proved, and a lock-step simulation compares them
  instead (records "Release 2.2 power recovery", "Release 2.3 faster speed
  grade" and "Release 3.0 three wide SRAMs", section Function check).
- The held-term checker does not run in the sign-off's bench, gate-level runs
  or mutant draw (record "Release 3.0", section Not run), and no run reaches
  the specification's read lost to a write (release 3.0 bench guide, section
  Held terms).
- The SRAM's minimum cycle time is not in the kit's Liberty and was not
  checked (record "Release 3.0", section Not run).
- Wire resistance was not correlated (record "RC correlation").
- Release 3.1 holds release 2.0's stage margins on its signed-off layout, but
  three calibration layouts of other placement seeds lose up to 1.760 ns at
  the clock tree, so no margin was set anew and the aim of half of release
  2.0's is not met (`stage_margin_calibration_l2_wide_b` in `tb/pending`,
  record "Release 3.1 predictable stages", section Stage margins).

The known weaknesses of every release are listed in the release notes.

## Running it

You must set `HOME`, to an empty folder if you like, because the sign-off's
LVS runs Magic, which crashes (exit -11) without it. `build/` may be a link to
a folder elsewhere.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command, which `.ci/run` calls (its steps are listed under Make targets) | 8 to 14 min |
| `make final` | release 1.0 from synthesis to GDS in `build/xpic/` | 6 min |
| `make signoff` | release 1.0's `final`, sign-off run, hand-off views and own checks | 25 min |
| `make wide-final` | release 3.0 from synthesis to GDS in `build/xpic_l2_wide/` | 13 min |
| `make wide-signoff` | release 3.0's sign-off with its own checks and early flow | 50 min |
| `make wideb-final` | release 3.1 from synthesis to GDS in `build/xpic_l2_wide_b/` | 35 min |
| `make wideb-signoff` | release 3.1's sign-off with its own checks, release 3.0's views built for the LEF comparison | 75 min |
| `make access-final` | release 3.2, the functional ECO on release 3.1's layout, in `build/xpic_l2_wide_b_eco/` | 5 min after `wideb-final` |
| `make access-signoff` | release 3.2's sign-off with its own checks | 40 min after `wideb-final` |
| `make access24-final`, `make access12-final` | releases 2.4 and 1.2, the functional ECO on the layouts of releases 2.3 and 1.1, in `build/xpic_l2_fast_eco/` and `build/xpic_eco_access/` | 2 min each after the released layout |
| `make access24-signoff`, `make access12-signoff` | the sign-off of release 2.4 or 1.2 with its own checks | 15 and 10 min after the released layout |

The targets of the later releases carry a prefix and build in a folder of
their own: `l2-` (2.0, `build/xpic_l2/`), `hold-` (2.1,
`build/xpic_l2_metal/`), `lp-` (2.2, `build/xpic_l2_lp/`), `fast-` (2.3,
`build/xpic_l2_fast/`), `wide-` (3.0, `build/xpic_l2_wide/`), `wideb-`
(3.1, `build/xpic_l2_wide_b/`), `access-` (3.2,
`build/xpic_l2_wide_b_eco/`), `access24-` (2.4, `build/xpic_l2_fast_eco/`)
and `access12-` (1.2, `build/xpic_eco_access/`). `make PREFIX-TARGET` runs any target on that
release's folder, such as `make wide-place`. Release 1.1 has its own
`eco-` targets. Every target, with its time, is listed in
[Running the XPIC flow](doc/commands.rst), section Make targets.

## Where things are

| folder | content |
|---|---|
| `doc/` | specifications, design review, integration notes, calibration, release notes, make targets |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, cases and simulations of release 1.0 |
| `eco/`, `eco/hold/`, `eco/access/`, `eco/access24/`, `eco/access12/` | patches and design descriptions of releases 1.1, 2.1, 3.2, 2.4 and 1.2, and 2.1's change list |
| `derivative/` | the derivative's patches and design description |
| `lowpower/`, `speed/`, `wide/` | patches and design descriptions of releases 2.2, 2.3 and 3.0, and 3.0's pin table |
| `constraints/` | SDC for the modes `func` and `shift`, and release 2.3's own in `constraints/fast/` |
| `flow/` | technology set-up, one script per flow stage, the functional ECO and the metal-only change |
| `checks/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, records and recorded figures `signoff.csv` |
| `tools/` | everything that names the tools, with their versions |

The documents are the [XPIC block specification](doc/spec.rst), the
[XPIC interface specification](doc/interface.rst), the
[Design review](doc/design_review.rst), the
[XPIC integration notes](doc/integration.rst) with each release's hand-off,
the [XPIC flow calibration tables](doc/calibration.rst), and the
[XPIC runs](runs/README.rst) table with its records.

## Tools

The installed `signoff` command is the project's sign-off, and the project
needs it on the machine. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step that each runs are given in
[Tools of the XPIC flow](tools/README.rst). The project also needs OpenROAD,
KLayout, Verilator, `patch`, the IHP SG13G2 kit in `$PDK_ROOT` and the
installed flow's copy of its views in `$FLOW_HOME`.
