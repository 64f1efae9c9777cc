# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the Walsh-Hadamard
spread frame headers, and subtracts the estimated cross-polar part from each
despread symbol. It is one flat level, `xpic`, with six SRAMs, built in IHP
SG13G2 at 115 MHz with one chip lane (`CHIP_LANES = 1`).

![Routed layout of xpic: pilot and segment stores in two rows along the north and south edges, logic between them](doc/images/xpic_routed.png)

**Status: not signed off.** The last whole sign-off run (`signoff-2`, commit
`3c0651f`) ends in SIGNOFF PASS with 29 checks passed, and the project's own
checks pass except the RC correlation, a target of the requirements that the
sign-off command does not measure (see Open items). Figures below come from
`signoff-2` unless a row names another run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.695 ns, setup slack >= 0 | +1.199 ns | `signoff-2` |
| hold, fast corner | slack >= 0 | +0.084 ns | `signoff-2` |
| APB clock, scan shift | 20 ns, 40 ns | met (slack check 30 of 30 items in both modes) | `signoff-2` |
| throughput | 1 chip per lane per polarization per cycle | 1.000 | `signoff-2` (bench `workload`) |
| chip in to symbol out | at most 8 cycles | 6 | `signoff-2` (bench `workload`) |
| size | about 32,000 cells | 27,732 cells at one lane, 38,337 at two | `count-52ce77b` |
| SRAMs | 2 x 512x16, 4 x 512x32 | 409,498 um2 of macros | `signoff-2` |
| outline | 1.5 : 1 at 54% | core 1,582.08 x 1,054.62 um, die 1,638.72 x 1,092.42 um, 53.9% | `signoff-2` |
| standard-cell area | | 489,013 um2 (31,416 placed cells) | `signoff-2` |
| placed timing, slow | WNS no worse than -0.43 ns | +0.672 ns | `signoff-2` (placement stage) |
| pin sides, macro rows and orientation, chains, routing layers | as the specification's floorplan | all pass | `signoff-2` (floorplan check) |
| scan | eight chains, by domain | 7 x 452 or 453 flops on `clk`, 188 on `apb_pclk`; shift simulation passes | `signoff-2` |
| signal layers | Metal1 to Metal5 | no signal above Metal5 | `signoff-2` |
| static IR drop | within 3% per rail | 0.090% (1.08 mV) at the block's TopMetal2 pins | `signoff-2` |
| DRC, LVS | no violation | 0 markers (main rules), LVS 11 of 11 | `signoff-2` |
| RC correlation | median within 10%, 90% of nets within 20% | median -6.3%, 90th percentile 27.2% | `rc-fit-54` (open) |
| setup margin per stage | no endpoint loses more than its stage's margin | holds for every stage | `signoff-2` |
| power (workload) | | 21.1 mW | `signoff-2` |

Flat timing across levels has nothing to judge: the block is one level, and
the sign-off times it flat.

## Closed and open

The RTL is frozen since commit `989b9dc` ("Declare RTL freeze"); every later
RTL change names its reason.

Closed: the specification and interface specification, the reference model,
the RTL of every unit (frozen), the testbench with twelve runs, mutants (90%
and 95%) and coverage (100% of lines and branches), the constraints by mode,
the flow from synthesis to GDS and hand-off views, the equivalence proof of
every stage, the floorplan and scan checks, the scan shift and four-state
simulations, the stage margins.

Open items, each in `signoff/pending` where it has a key:

- `rc_correlation`: the 90th percentile of the capacitance error is 27.2%
  against 20%; three attempts are in the run record "RC correlation".
- `cells_planned`: the locked limits give `cells = 64000`, twice the planned
  32,000, so the size check's bound is looser than the requirements'.

## Running it

The project needs these tools on the machine: the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT` and the installed flow's copy of its views in `$FLOW_HOME`.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: bench, mutants and coverage through the sign-off command, the flow to detailed placement, the equivalence proof, the sign-off's early run, the floorplan and scan checks and their planted faults, the scan shift and four-state simulations | about 6 minutes |
| `make final` | synthesis to GDS and hand-off views in `build/xpic/` | about 2 minutes |
| `make signoff` | `make final`, the whole sign-off run and the project's own checks | about 20 minutes |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files, and a stage is redone only when the content of its inputs
changes.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, case files and own simulations |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | technology set-up generator and one script per flow stage |
| `checks/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything that names the tools, with their versions |

The picture above is drawn from the GDS of the run by `make readme-picture`
(`flow/gds_picture.py`).
