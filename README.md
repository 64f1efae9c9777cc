# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the Walsh-Hadamard
spread frame headers, and subtracts the estimated cross-polar part from each
despread symbol. It is one flat level, `xpic`, with six SRAMs, built in IHP
SG13G2 at 115 MHz with one chip lane (`CHIP_LANES = 1`).

![Routed layout of xpic: pilot and segment stores in two rows along the north and south edges, logic between them](doc/images/xpic_routed.png)

**Status: signed off.** The whole sign-off run `final-631c34c` (commit
`631c34c`) ends in SIGNOFF PASS with 29 checks passed, and every check of the
project's own passes on the same run: the RC correlation, the stage margins,
the floorplan and scan check, the scan shift and four-state simulations, and
the hand-off views with the equivalence proof of the final netlist. Figures
below come from `final-631c34c` unless a row names another run.

**Release 1.0:** commit `31275fd`, run `release-31275fd` (`make signoff
SIGNOFF_FLAGS=--release` from a clean clone): SIGNOFF PASS with 30 checks
passed, the record check included, and every project check passing. Its
figures equal those below.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.695 ns, setup slack >= 0 | +0.991 ns | `final-631c34c`, `631c34c` |
| hold, fast corner | slack >= 0 | +0.079 ns | `final-631c34c`, `631c34c` |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes (slack 30 of 30 items; shift setup +4.180 ns, hold +0.104 ns) | `final-631c34c`, `631c34c` |
| throughput | 1 chip per lane per polarization per cycle | 1.000 | `final-631c34c`, `631c34c` (bench `workload`) |
| chip in to symbol out | at most 8 cycles | 6 | `final-631c34c`, `631c34c` (bench `workload`) |
| size | about 32,000 cells | 27,825 cells at one lane; 38,337 at two | `final-631c34c`, `631c34c`; `lanes2-602f3b6`, `602f3b6` |
| SRAMs | 2 x 512x16, 4 x 512x32 | 409,498 um2 of macros | `final-631c34c`, `631c34c` |
| outline | 1.5 : 1 at 54%, die area 1,788,000 to 1,792,000 um2 | die 1,638.72 x 1,092.42 um (1,790,170 um2), core 1,582.08 x 1,054.62 um, 53.8% | `final-631c34c`, `631c34c` |
| standard-cell area | | 488,358 um2 | `final-631c34c`, `631c34c` |
| placed timing, slow | | +1.074 ns | `final-631c34c`, `631c34c` (placement stage) |
| pin sides, macro rows and orientation, chains, routing layers | as the specification's floorplan | all pass | `final-631c34c`, `631c34c` (floorplan check) |
| scan | eight chains, by domain | 7 x 452 or 453 flops on `clk`, 188 on `apb_pclk`; shift simulation passes | `final-631c34c`, `631c34c` |
| signal layers, grid layers | Metal1 to Metal5; Metal5, TopMetal1, TopMetal2 | no signal above Metal5; grid on Metal1 rails, Metal5, TopMetal1, TopMetal2 | `final-631c34c`, `631c34c` |
| static IR drop | within 3% per rail | 0.076% (0.91 mV) at the block's TopMetal2 pins | `final-631c34c`, `631c34c` |
| DRC, LVS | no violation | 0 markers (main rules), LVS 11 of 11; extra rules 0 markers | `final-631c34c`, `631c34c`; `extra-drc-final`, `631c34c` |
| RC correlation | median within 10%, 90% of nets within 20% | median -0.9%, 90th percentile 12.6% (5,212 nets) | `final-631c34c`, `631c34c` |
| setup margin per stage | no endpoint loses more than its stage's margin | holds in `func` and `shift` at every stage (margins 2.1, 1.0, 1.4 and 0.1 ns) | `final-631c34c`, `631c34c` |
| testbench quality | | mutants 90% and 95%, lines and branches 100% | `final-631c34c`, `631c34c` |
| power (workload) | | 20.9 mW | `final-631c34c`, `631c34c` |

Flat timing across levels has nothing to judge: the block is one level, and
the sign-off times it flat. The correlation and margin tables for the next
block on this kit are in `doc/calibration.rst`.

## Closed and open

The RTL was frozen at commit `989b9dc`. One change followed, for review case
S5: the SRAMs are held off through the whole scan test (commit `37c723b`).

Closed: the specification and interface specification, the reference model,
the RTL of every unit, the testbench with twelve runs, mutants and coverage,
the constraints by mode, the flow from synthesis to GDS with the Metal5 grid
over the logic, the hand-off views and their checks, the equivalence proof of
every stage, the floorplan and scan checks, the scan shift and four-state
simulations, the RC correlation, the stage margins, the two-lane build and
its bench, the extra DRC rules.

No item is pending, so the project has no `signoff/pending`. Known weaknesses:

- The stage margins rest on three runs, and the route_global margin (1.4 ns)
  is wide because the global router does not see the long nets' double
  spacing.
- The wire capacitance was fitted on one layout and holds only with the
  routing rules listed in the calibration tables. Resistance was not
  correlated.
- Four mutants survive and are argued equivalent in `tb/README.rst`.
- The two-lane variant was synthesized and simulated, not laid out.
- The kit's density rules were not run, and the block has no metal fill.
- The sign-off does not judge current density; the grid's currents were read
  from its drop analysis by a scratch script (run record "Power grid").

## Running it

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT` and the installed flow's copy of its views in `$FLOW_HOME`.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: bench, mutants and coverage through the sign-off command, the flow to detailed placement, the equivalence proof, the sign-off's early run, the floorplan and scan checks and their planted faults, the scan shift and four-state simulations | about 8 minutes |
| `make final` | synthesis to GDS, layout pictures and views in `build/xpic/` | about 5 minutes |
| `make handoff` | every hand-off view in `build/xpic/handoff/`, checked against the layout | about 1 minute after `make final` |
| `make signoff` | `make final`, the whole sign-off run, the hand-off views and the project's own checks | about 25 minutes |
| `make synth bench CHIP_LANES=2` | the two-lane variant's synthesis and its twelve testbench runs | about 1 minute |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files, and a stage is redone only when the content of its inputs
changes.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, calibration tables |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, case files and own simulations |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | technology set-up generator and one script per flow stage |
| `checks/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |
| `tools/` | everything that names the tools, with their versions |

The picture above is drawn from the GDS of the run by `make readme-picture`
(`flow/gds_picture.py`).
