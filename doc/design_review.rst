Design review
=============

The plan of the block was reviewed before design work by reviewers who had
only the requirements and the plan, and a second time by reading the plan
against the requirements. Each row gives a failing case that held for the
plan, its fix, and the bench run (``+test=NAME``) or flow run that covers it.
The block and interface specifications carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With two-entry skid buffers and ready taken from the fill register, a
       combiner stall of three cycles (one, if the buffer counts as a stage)
       loses a beat that the interpolator saw accepted.
     - Three entries each. ``s_axis_tready`` and the advance signal are
       flip-flops loaded from the next-state fill. The input buffer is
       bypassed when empty.
     - ``backpressure``: stalls of 1, 2, 3 and 20 cycles at every phase of a
       spreading-factor-4 symbol, then random ready
   * - R2
     - serious
     - Toggle handshakes after a reset of one domain alone: a pilot write
       aborted with an error is still written after the core reset; a read
       soon after release returns stale data; after an even number of writes
       an APB reset goes unseen by the core.
     - Each side sees the other's reset through a synchronizer, aborts its
       request without replay and realigns its detector for two cycles. A
       full configuration transfer follows either reset. Holding registers
       carry no reset.
     - ``core_reset``, ``apb_reset``
   * - R3
     - serious
     - A core reset in mid-traffic cleared ``s_axis_tready`` asynchronously
       just after the interpolator took it as high; after release, beats were
       despread with default settings before the configuration arrived.
     - Resets synchronized and taken at clock edges, port handshake
       flip-flops one edge ahead. After a core reset, beats are dropped until
       the configuration has arrived and a start of frame is seen.
     - ``core_reset``: resets at several phases, an access in the first
       cycle after release
   * - R4
     - serious
     - A 64-chip correlation reaches ±65,536 and wraps a 16-bit sum, which
       flips h00 and doubles the leakage. A four-chip despread sum of +2,048
       wraps in 12 bits.
     - 18-bit correlation sums stored as bits 17 to 2 with rounding and
       saturation; 13-bit despread sums; 27-bit averager accumulators;
       saturation after rounding.
     - ``fullscale``, against the reference model
   * - R5
     - serious
     - With an empty or faded window the solve computes 0/0, the divider
       returns all ones and the canceller subtracts twice the other
       polarization.
     - Solve only with at least ``MIN_SLOTS`` valid slots and both direct
       powers above ``FLOOR``; otherwise keep the coefficients and count the
       skip. Coefficients reset to 0; the block resets disabled; enabling or
       a pilot write clears the slot mask.
     - ``guards``: no carrier words, h11 = 0, too few slots, block disabled
   * - R6
     - serious
     - Different ±1 codes on the two polarizations already remove the other
       polarization in despreading, and the canceller adds it back.
     - One code for both polarizations.
     - ``spreading`` with code 0b1010, against the model
   * - R7
     - serious
     - A lane gated on its own valid never opens for its first symbol; a
       gated coefficient register misses an update; phase-table writes are
       lost while the averager is gated.
     - Gate enables from ungated flip-flops ahead of the gated stage;
       coefficients, phase table, Δ, slot mask, handshake flags and SRAMs on
       the free-running clock.
     - ``gating``: spreading factor 1 after reset, then 4, an update, then 1;
       gate-level runs of the sign-off bench
   * - R8
     - serious
     - Carrier-recovery words carry no frame tag: a word during the pass
       changes Δ for part of the window; a late word counts for the next
       frame; a word after the header never validates its slot.
     - Words count from the start of frame until the pass starts, latest
       winning; the pass waits for them and latches Δ; the four stores are
       read interleaved so one phasor serves four terms; the slot stays
       invalid if the next start of frame comes first.
     - ``carrier``
   * - R9
     - serious
     - With 10 ns in and 10 ns out on a 20 ns clock, a zero-wait read decoded
       from the current access reaches ``apb_prdata`` about 1.6 ns late.
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` from flip-flops;
       ``apb_psel`` decoded every cycle so an access that straddles the reset
       release completes.
     - Sign-off timing of ``func``; ``apb_reset``
   * - R10
     - serious
     - SRAM input hold at the fast corner (0.29 to 0.34 ns) exceeds a
       flip-flop's clock-to-output on 232 pins, and repair would need about
       1,000 buffers at the pin edges.
     - SRAM clock pins clocked about 0.3 ns ahead of the flip-flops; a 20 um
       strip along each pin edge for the remaining hold buffers.
     - Flow run: fast-corner hold after the clock tree, with the hold buffer
       count in the run record
   * - R11
     - medium
     - A 12-bit byte address gives 1,024 words, all taken by the two pilot
       stores, leaving none for registers.
     - Both polarizations' pilot words in one 32-bit word at 512 addresses.
     - ``apb_map``: pilot load and read-back
   * - R12
     - medium
     - An APB read in a free cycle overwrites the read register before the
       correlator has taken its pilot word.
     - The correlator copies its word in the cycle after its own read.
     - ``apb_map``: pilot reads during a header, output still matching
   * - R13
     - medium
     - A header cut short by a new start of frame leaves its slot valid with
       new and old segments mixed.
     - A slot's bit is cleared at its header start and set only after the
       16th segment and the words.
     - ``cut``: start of frame five segments into a header
   * - R14
     - medium
     - Scan shift toggles the SRAM enables and rewrites the pilot stores.
     - ``A_MEN`` held low while ``scan_en`` is high.
     - Scan shift simulation with a check on ``A_MEN``
   * - R15
     - medium
     - Latency read from the first chip gives 8 cycles at spreading factor 4
       with two lanes and 10 with one; with one lane every rate changes.
     - Latency from the symbol's last accepted chip; the despreader sums over
       1 to 4 beats; every rate given for both lane counts.
     - ``workload`` figure ``latency_cycles``; the bench on the case
       ``workload_l1`` with one lane
   * - R16
     - medium
     - Outcomes left open: beats before the first start of frame, spreading
       factor code 3, a start of frame in mid-symbol, a solve ending as a
       start of frame reaches the canceller, a configuration arriving with a
       start of frame, a counter clear against an increment.
     - Each outcome is given in the interface specification.
     - ``edges``, ``apb_map``
   * - R17
     - minor
     - 5.65 ns written in the SDC is 1.75 ps below 65% of 8.695 ns.
     - Budgets written as fractions of the period variable and rounded up.
     - Sign-off ``sdc`` check
   * - R18
     - minor
     - The output stage and a canceller lane come out larger than planned.
     - Unit table and total corrected to about 35,000 cells.
     - Cell count of the first synthesis
   * - S1
     - serious
     - A core reset of 17.4 ns between two ``apb_pclk`` edges is never seen
       by the APB side. It sends no configuration, so the core drops every
       beat, and a pending pilot access is never aborted, so the bus hangs.
     - Once sampled, the core reset is held for at least 9 ``clk`` cycles,
       and this held reset is what the APB side synchronizes. The
       ``apb_pclk`` period must be shorter than these 9 cycles (integration
       notes, section Clocks).
     - ``core_reset``: a 17.4 ns pulse, then traffic and an access
   * - S2
     - serious
     - A pilot write in a free cycle during a header clears the mask, but the
       current frame's bit is already clear and is set after its 16th
       segment, so a slot correlated half against old pilots enters the
       average. An estimate already in progress is also kept.
     - A pilot write also cancels any running pass, solve or pending
       coefficients, and the current frame's slot stays invalid until the
       next start of frame.
     - ``apb_map``: pilot write during a header; ``guards``: pilot write
       between frames
   * - S3
     - serious
     - Carrier words that arrive during a pass belong to no frame under one
       rule, and wait for the pass under another, so the model and the RTL
       differ.
     - Words that arrive after the pass starts and before the next start of
       frame are ignored; the rule that they wait is removed.
     - ``carrier``: a pair during a pass
   * - S4
     - serious
     - The output while disabled, and the coefficients after enabling again,
       are not defined: the old coefficients would return, against the rule
       that data passes unchanged until the first estimate.
     - A disabled block passes despread symbols with zero coefficients. At
       the frame where the disable takes effect the coefficients clear and
       any pass, solve or pending update is cancelled.
     - ``guards``: disable and enable again
   * - S5
     - medium
     - The first edge after scan shift runs on shifted enables, so with
       ``A_MEN`` gated only by ``scan_en`` one pilot word is written with
       shifted data. Seen in the routed netlist from two of four start states
       (sign-off gate simulation, run ``final-fdee574``).
     - ``A_MEN`` held low while ``scan_mode`` is high, and the resets held
       for four edges of each clock before ``scan_mode`` falls.
     - ``apb_map``: pilot words read back after a scan shift with a pilot
       write on the bus

Release 1.1: saturated-symbol count
-----------------------------------

The functional change of release 1.1, the ``SATURATED`` register, was reviewed
once against the requirements and the released design's documents before the
ECO was made. The change request carries every fix. Runs named
``eco-NAME`` are sign-off runs of the ECO configuration, and the bench runs
are those of the release 1.1 bench (the bench guide, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - With L = 1, every symbol clipped and ``m_axis_tready`` held low from an
       empty output stage, four symbols enter the output stage and are
       counted while the combiner has taken none, so ``SATURATED`` reads 4,
       and a ``CLEAR`` then loses them for good. With L = 2 at spreading
       factor 1 the lead is 8.
     - The count point is kept, because counting at the port transfer would
       let ``m_axis_tready`` drive more than the output skid buffer. The
       interface specification states the lead of up to 4 beats (4L symbols)
       and gives a row under Where requests meet for a read and a ``CLEAR``
       during an output stall.
     - ``backpressure``: ready low for 60 cycles with clipped symbols in
       flight, a read (passed count plus four held beats) and a ``CLEAR``
       during the stall, then the drain against the model, at L = 1 and
       L = 2
   * - E2
     - medium
     - 0x02C is an unlisted address in 1.0 (no wait state, no error). Making
       it a core register changes the APB decode, so copied cones remove
       start cells and the frozen placement fails on each. The 16 counter
       flops and the lane's flag flop are new clock sinks. No goal bounds
       removed or resized cells. A flag flop on the free-running clock takes
       the next symbol's flag while the lane's data stages are gated.
     - The ECO configuration's frozen table keeps ports, pins, pin order,
       outline, placement and clock tree, and excepts the ECO's cells (prefix
       ``eco_``), the new flops and the swept gates, each with its reason.
       Goals bound cells added, removed, resized and moved and nets rerouted.
       The flag flop sits on the lane's gated clock beside y. New flops join
       tree leaves below the fanout limit of 8, and the new leaf buffers are
       listed in the ECO stage's clock report.
     - ECO sign-off run: ``frozen``, ``goals``, ``equiv``, ``rtl``,
       ``clocks``; ``core_reset``: 0x02C read during a core reset
       (``apb_pslverr``) and in the first cycle after it; ``apb_reset``:
       0x02C read in the first cycle after the APB reset
   * - E3
     - medium
     - The ECO adds 17 scan flops. The scan shift reads the 1.0 chain report
       (3,356 flops) and stops on the ECO netlist (3,373), or shifts the 1.0
       database instead. All new flops on one chain make it 470 long against
       the 453 in the integration notes.
     - The ECO stage writes its own chain report in the stitching stage's
       format and puts at most three new flops on each chain, next to a flop
       near them (longest chain at most 456). The scan shift and four-state
       simulations, and the floorplan and scan check, run on the ECO netlist
       and layout. The integration notes give the new chain lengths.
     - ECO sign-off steps ``scan_shift``, ``four_state`` and ``floorplan``

Release 2.0: two-lane derivative
--------------------------------

The plan of the two-lane derivative (specification, section Two-lane
derivative) was reviewed once against the requirements, the whole plan and
the released design's documents, with the budgets in view, before its layout.
The plan carries every fix. Runs named ``l2-NAME`` are runs of the derivative's
configuration, and the floorplan and scan check is the project's own
(``make l2-check-floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - Every spare flip-flop is on ``clk``, but the 188 flip-flops of the APB
       domain hold every configuration register. A metal-only change that
       adds one bit to a register finds no ``apb_pclk`` spare, a ``clk``
       spare would make an unlisted crossing, and tapping ``apb_pclk`` is a
       change of the tree. A grid over the logic band alone also leaves the
       APB register file in the north-east corner 220 to 290 um from the
       nearest group.
     - The groups in the tiles that hold most of the APB flip-flops (at least
       four groups, eight flip-flops) carry ``apb_pclk`` flip-flops, balanced
       by that tree. The grid covers every standard-cell row outside the
       macros. The spare count is given for each clock.
     - Floorplan and scan check: ``spare_clocks`` (count and area for each
       clock) and ``spare_reach``; sign-off ``clocks`` with the sinks of both
       trees
   * - D2
     - minor
     - One group of each listed cell, two reset scan flip-flops and ties is
       about 240 um². 60 groups over the band leave the east part north and
       south of the band bare, and all rows need about 72 groups (2.5%). The
       stated reach of 110 um is a straight-line half-diagonal, and along
       routes the worst case is about 150 um.
     - A grid of tiles of at most 150 um over every row outside the macros,
       with the group area counted in the utilization and the reach given as
       150 um along the routes. The group content is stated.
     - ``spare_groups``, ``spare_reach`` (farthest logic cell from a group),
       and ``make l2-check-floorplan-fault``, which moves the groups near the
       core's middle away and sees ``spare_reach`` fail
   * - D3
     - minor
     - The plan's 595 flip-flops a chain counted the 188 APB flip-flops twice.
       4,145 - 188 + 16 + 2 = 3,975 core flip-flops give about 568 a chain
       before the spares.
     - Corrected in the plan.
     - Chain report of the scan stitching stage, ``chain_0`` to ``chain_7``
       and the scan shift simulation of the derivative
   * - D4
     - minor
     - Spare scan flip-flops outside every chain pass the scan check only by
       being left out of it, and a metal-only change that uses one leaves a
       working flip-flop on no chain.
     - Spare flip-flops are stitched into the chains of their clock by
       location, so that a used spare needs only its data input rewired. The
       scan-enable tree carries their loads too.
     - ``chain_cover`` with every flip-flop, spares included, on a chain; the
       scan shift simulation
   * - D5
     - minor
     - The other nets cannot keep their wires with the router as used in
       release 1.1, which moved the wires of 2,854 nets to reroute 480.
     - A metal-only change is routed with every other net held as fixed
       wiring. Its configuration keeps the base layers and the TopMetal1 and
       TopMetal2 grid exactly and bounds the nets rerouted.
     - The trial of a metal-only change (``make l2-metal-trial``): ``frozen``
       with ``base_layers`` and the held layers, and a goal on nets rerouted

Release 2.1: coefficient hold
-----------------------------

The plan of the coefficient hold (specification, section Coefficient hold
(release 2.1)) was reviewed once by one reviewer, who had the requirements,
the whole plan, the released design's documents and the RTL that it changes,
and looked for faults at limits, errors and mode changes. The routed netlist
was not at hand, so F3 and F4 rest on its likely structure. The plan carries
every fix. The sign-off runs are those of the release 2.1 configuration
(``xpic_l2_metal``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The bit crosses from an ``apb_pclk`` spare flip-flop, whose output net
       the stitching stage named, to a ``clk`` spare. The sign-off finds
       crossings in the final netlist by instance and net names, and the
       qualified entry of the configuration transfer names only
       ``u_apb_regs.config_hold`` and ``u_apb_regs.cfg_*``, so the new
       crossing is unlisted and ``crossings`` fails. Renaming the spares
       would fail ``placement`` and the cell goals.
     - The qualified entry of the release 2.1 configuration names both spare
       flip-flops of the bit beside the RTL names, with its reason.
     - Sign-off ``crossings``, with the new crossing listed
   * - F2
     - medium
     - A configuration made from the metal-only trial's keeps release 2.0's
       ``files.synth`` and design file. ``equiv`` then compares the layout
       that holds the coefficients with a netlist without ``HOLD``, ``rtl``
       reads RTL without it, and the bench runs without the new cases. The
       project's own hand-off proof matches the spares in settled mode, which
       no longer holds for a used spare.
     - The changed copy is synthesized on its own as ``files.synth``, and the
       configuration's design file lists the changed copy's sources.
     - Sign-off ``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage``
       on the changed RTL; hand-off equivalence of the changed netlist with
       that synthesis
   * - F3
     - medium
     - Taps on the reset trees, ``config_take`` (44 loads), ``config_load``
       (43) and the start of frame land on leaves that may already carry 8
       loads, the kit's fanout limit, so ``electrical`` fails, and no buffer
       may be added. A wire of 1.5 to 1.8 mm is 0.19 to 0.23 pF against the
       0.3 pF limit of a ``_1`` output, before detours round the held wiring.
     - Taps only at leaves with at most 7 loads. The change list gives the
       loads of each tapped net before and after, and the length of each new
       wire against its driver's limit, with a spare ``buf_8`` where needed.
     - The change list's load columns, which the metal-only stage checks, and
       its wire table ``wire_loads.csv``; sign-off ``electrical`` on the
       changed layout
   * - F4
     - medium
     - Gating the take condition on ``sym_sof_load``, which arrives late from
       the output stage through the despreader, puts a ``_1`` spare gate up
       to 150 um away in front of the select of 64 coefficient flip-flops.
       That endpoint lost most at global route in release 2.0
       (``u_estimator/w1[6]``, 1.317 ns against a margin of 1.4 ns). Synthesis may also have
       folded the condition into the 64 bit cones.
     - The hold term gates the early input, ``pending`` and the frame's hold,
       both flip-flop outputs. The netlist is read first for a single take
       net, and further spares build the cut where synthesis left none.
     - The change list moves the two loads of ``pending`` that reach only the
       coefficient flip-flops; sign-off ``slack``, setup at the coefficient
       flip-flops (4.188 ns through the hold term in run ``hold-8a0f8cf``)
   * - F5
     - medium
     - The makefiles gather ``derivative/*.patch`` and ``eco/*.patch`` by
       wildcard. A patch saved there enters the copy of release 2.0 (or 1.1),
       sorts before ``lanes.patch``, and rebuilds a release 2.0 layout with
       ``HOLD``, which is no longer the one in masks.
     - The release 2.1 patches live in a folder of their own, ``eco/hold/``,
       which no wildcard of the released rules matches, and only the release
       2.1 rule applies them, after the release 2.0 patches. The released
       patches are locked.
     - Sign-off ``lock``; release 2.0's routed DEF rebuilt byte for byte on
       the release 2.1 commit
   * - F6
     - minor
     - The plan keeps TopVia1 and TopVia2, but the frozen layers named only
       TopMetal1 and TopMetal2, so a change of a top via would not fail.
     - ``layers`` names TopVia1, TopMetal1, TopVia2 and TopMetal2.
     - Sign-off ``frozen``
   * - F7
     - minor
     - A solve that ends in the cycle in which a held frame's start reaches
       the canceller keeps ``pending`` set, because ``solve_done`` wins, so
       its coefficients are taken at the next start without ``HOLD``. This
       matches the released rule for the same cycle, but no row gave it.
     - The interface specification gives the row under Where requests meet,
       and the bench aims a case at it.
     - Bench run ``guards``: a held start one cycle before, in and one cycle
       after the cycle in which the solve ends, then a start without ``HOLD``
       that takes its coefficients

Checked and found sound by the review:

- five flip-flops at the depth of ``ENABLE``, with the 600 ns rule unchanged
- ``ENABLE`` and ``HOLD`` written together
- a discarded solve, which is never applied later
- each reset alone, and both, with ``HOLD`` set
- the used spare flip-flops in scan with their reset pins tied off, since
  every reset of the RTL is synchronous
- hold at the fast corner on the new paths
- the constraints, which bound the crossings from clock to clock and need no
  spare names
- the supply of spare flip-flops and multiplexers
- the read-back, which needs no reset gate
- the frozen items and the cell goals, by the method of the metal-only trial
- the GDS merge, which adds no fill

Release 2.2: power recovery
---------------------------

The plan of the power recovery (specification, section Power recovery
(release 2.2)) was reviewed once by one reviewer, who had the requirements,
the whole plan, the released design's documents, RTL, patches and flow
scripts and the kit's Liberty, and looked for faults in ordinary operation, at
limits and mode changes, and against the budgets. The power figures in G1 and
G3 were the reviewer's estimates from the typical Liberty. The plan carries
every fix. The sign-off runs are those of the release 2.2 configuration
(``xpic_l2_lp``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The workload runs at spreading factor 1, where the despreader's symbol
       register and both lanes load at every beat. The correlator, the
       averager's pass path, the estimator and the lanes are already gated,
       and every SRAM is enabled only for an access. The plan's list left
       about 270 flip-flops (coefficients, configuration copies, frame
       latches, counters), about 1.1 mW against the 3.1 mW needed. The
       averager's 512-bit phase table, clocked in every cycle and written one
       entry a frame, is worth about 2 mW and was not on the list.
     - The budget looks for flip-flops that are clocked in every cycle and
       rarely load. The phase table gets a gate per entry on its own write
       enable, and each gate opens on its group's own load enable, never
       behind a unit's gate (R7). SRAM and operand-hold items are off the
       list.
     - The budget of release 2.1 by unit, kind and register group, with each
       recovery's expected and measured saving (run record "Release 2.2
       power recovery"); the ``power_mw`` goal in the ``xpic_l2_lp`` sign-off
   * - G2
     - serious
     - The stage-margin check compares each endpoint's slack at every stage
       with the final extracted slack, with 0.1 ns from detailed routing on,
       and ``u_averager/slot_mask[24]`` already loses 0.084 ns in
       ``l2-46f884d``. Downsizing after routing shows as slack lost at
       ``route_detail`` and fails the check, or, held to the margin, recovers
       almost nothing.
     - Sizing runs before the first compared stage, so that every compared
       stage sees the sized netlist. The margins stay those of release 2.0
       for the stages that both flows have, and a new stage gets its margin
       by the calibration tables' method, never widened to pass.
     - ``make lp-stage-margins`` on the release 2.2 run, with no endpoint over
       its margin
   * - G3
     - medium
     - The kit's Liberty charges no clock power to an SRAM that neither reads
       nor writes, and the RTL raises neither pin without ``A_MEN``, so an
       SRAM clock gate saves nothing. It would also put each macro's clock
       behind a gate, stop the clock tree script that expects the macro pins
       on ``clk``, and lose the 0.3 ns lead that fixes the macros' input hold
       (R10). Changing the shared flow scripts for release 2.2 would rebuild
       release 2.0 differently, and release 2.1's stage refuses any start but
       release 2.0's released DEF.
     - The SRAM clocks stay as released. Release 2.2's flow changes live in
       files or settings that only its own rules read.
     - The SRAM clock leads at the fast corner in the release 2.2 run;
       ``make l2-signoff`` and ``make hold-signoff`` passing on the same
       commit with their layouts as released
   * - G4
     - medium
     - Release 2.1's design file lists 12 bench runs, the most the sign-off
       allows, so a patch that adds a run fails ``design``. An extra bench
       does not count for mutants or coverage, and new checks put into
       ``+test=workload`` change the window that ``power_mw`` averages.
     - New checks go into existing runs other than the workload, whose
       stimulus and window stay as released.
     - Sign-off ``design`` and ``bench`` with 12 runs; the workload printing
       ``stream_start_ns`` 104,163 and ``stream_end_ns`` 347,723 as in
       release 2.1
   * - G5
     - medium
     - The workload spends its first 104 us, about 30% of the run, loading
       pilot words without beats, and its frames have few valid slots in a
       pass, so a 10% cut of the whole-run average can come mostly from idle
       time and say little about steady traffic.
     - The locked figure stays the whole run. The record also gives releases
       2.1 and 2.2 over the stream window alone, from a separate power-only
       configuration.
     - Both windows for both releases in the run record "Release 2.2 power
       recovery"

Checked and found sound by the review:

- the cell area, which falls, since a clock gate replaces a multiplexer on
  every bit of a gated group, and the utilization, which stays within its bar
  unless sizing removes more than about 42,000 um2
- synchronous resets folded into a recirculating multiplexer's select, which
  stay with each domain when the gate is taken from that select
- a gate on the configuration copies, which follows the synchronized request
  that the qualified crossing accepts
- a gate on the coefficients, which keeps release 2.1's take rule for
  ``HOLD`` and ``ENABLE``
- new gates taking ``scan_en`` as their test enable, with the SRAMs still off
  in scan mode
- downsizing of data cells, which does not hurt hold at the fast corner
- the goal of 27.4 mW, 10.3% under 30.54 mW
- the ``lowpower/`` folder, which no released wildcard matches

The setup of the new enables against the +0.331 ns worst slack was not
checked without the routed database.

Release 2.3: faster speed grade
-------------------------------

The plan of the faster speed grade (specification, section Faster speed grade
(release 2.3)) was reviewed once by one reviewer, who had the requirements,
the whole plan, the released design's documents, RTL, patches, constraints,
flow, release 2.2's sign-off configuration and records, and the kit's
Liberty, and looked for faults in ordinary operation, at limits and mode
changes, and against the budgets. No routed database was at hand, so path
classes other than the lane and the SRAM reads were not checked. Figures
marked as estimates are the reviewer's. The plan carries every fix. The
sign-off runs are those of the release 2.3 configuration (``xpic_l2_fast``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - The sign-off clocks every bench run, the workload included, at the
       design file's first clock, and takes the power from the workload's
       activity. A design file with ``clk`` at 8.695 ns judges the 135 MHz
       power goal on 115 MHz activity. The goal 27.4 x 135 / 115 is 32.165
       mW, and 32.2 rounds it up.
     - ``speed/design.json`` gives ``clk`` 7.407 ns, so every bench,
       gate-level and power run is at 135 MHz. The workload's stimulus in
       cycles stays, and its window in ns moves. The locked goal is 32.16 mW.
     - Sign-off ``bench`` at 7.407 ns and the ``power_mw`` goal; the window
       table of the run record "Release 2.3 faster speed grade"
   * - H2
     - medium
     - Utilization is a target, not a recorded figure. The floorplan check
       fails a placed layout above 54% and a final one outside 54 +/- 2%.
       Registering partial products adds about 224 to 480 scan flip-flops
       (15,400 to 33,100 um2, estimate) before upsizing, long-net buffers and
       clock cells, against about 51,000 um2 left under the final bar.
     - The bars of release 2.0's floorplan check hold for release 2.3, and
       the timing budget gives each change's area.
     - ``make fast-check-floorplan`` and ``make fast-check-floorplan-final``
   * - H3
     - medium
     - The lane gates open on ``advance & (in_valid | product_valid)`` and
       the despreader's frame gate on ``beat_valid & advance``. ``advance`` is
       a flip-flop at the east edge loaded from the output buffer's next
       fill, which depends on ``m_axis_tready`` in the same cycle, so an
       enable taken from a register one cycle earlier would carry
       ``m_axis_tready`` across the die in one cycle, or change the function.
     - Enables built on ``advance`` take copies of the ``advance`` flip-flop
       with the same input and reset, placed by the despreader and in each
       lane's stripe. Only enables from a unit's own registers are
       precomputed a cycle earlier.
     - The gating checks in the sign-off's ``slack``; ``make fast-lockstep``
   * - H4
     - medium
     - Keeping every release 2.2 gate forbids the fix that release 2.2
       itself needed: behind their gate the coefficients were clocked 0.225
       ns late and started the worst path. The despreader's frame and copy
       gates clock ``frame_code``, ``frame_sf`` and ``copy_code``, which feed
       the launch register ``sym_x`` of the worst class.
     - A release 2.2 gate that the timing budget shows late at the start of a
       failing class can be removed or rebalanced, and the saving it loses is
       counted against the power goal.
     - The timing budget and the power table of the run record "Release 2.3
       faster speed grade"; the ``power_mw`` goal
   * - H5
     - minor
     - 40.3% of 7.407 ns is 2.98502 ns, so a constraint of 2.985 ns fails the
       locked share on all 33 carrier-recovery ports, as R17 found at 115 MHz.
       The shared constraints hard-code the period, and the shift constraints
       bound the reset pins and crossings at 8.695 ns, while releases 2.0 to
       2.2 read both files.
     - Release 2.3 has its own constraints, ``constraints/fast/``, with the
       budgets written as fractions of the period and rounded up (2.986 ns).
       Releases 2.0 to 2.2 read the files they read before.
     - Sign-off ``sdc`` on ``xpic_l2_fast``; releases 2.0 to 2.2 rebuilt
       byte for byte on the same commit

Checked and found sound by the review, with the reviewer's estimates:

- the port budgets at 7.407 ns from release 2.0's and 2.2's slacks
  (interpolator inputs about 1.34 ns, ``s_axis_tready`` about 1.47 ns,
  combiner outputs about 2.64 ns, ``m_axis_tready`` about 1.03 ns, carrier
  recovery about 3.29 ns)
- the SRAM reads, which close only through the SRAM clock's lead at the slow
  corner, and the SRAM input setups, with about 5 ns left after the lead
- the lane split, which keeps the saturation flag and ``SATURATED`` with their
  symbol and leaves the coefficient take rule alone
- the six registers of the latency, the core reset's length at 135 MHz
  against two APB periods, the ``rst_n`` bound, hold at the fast corner and
  the IR drop

The SRAM's minimum cycle time is not in the Liberty and was not checked.

Release 3.0: three wide SRAMs
-----------------------------

The plan of release 3.0 (specification, section Three wide SRAMs (release
3.0)) was reviewed once by one reviewer who had no part in it. The reviewer
had the requirements, the whole plan, the run record of release 2.3 and the
kit's views of the 512x32 and 512x64 macros, and worked cases through the new
section. Three faults were found, and the plan carries every fix. Figures
marked as estimates are the reviewer's. The sign-off runs are those of the
release 3.0 configuration (``xpic_l2_wide``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - I1
     - serious
     - The requirements name six SRAMs, a pilot store of 2 x 512x16 and a
       segment store of 4 x 512x32 with one macro for each coupling term,
       and every locked two-lane limits file holds the macro area at 409,000
       um2 or more. Release 3.0 builds three macros of 379,925 um2, each
       segment macro holding two terms, under its own bar of 379,000 to
       381,000 um2. A reader who holds the design to the requirements finds
       three macros where six are named.
     - Release 3.0 is the cost-down derivative with other memories, a new
       product and not a change to releases 1.0 to 2.3, which remain the
       six-SRAM block of the requirements, signed off. It departs from the
       macro list on purpose, and the stores keep the capacity, word layout
       and access of the requirements (16 kbit of pilot chips with one word
       of each polarization per address, and 64 kbit of complex sums with
       one per term and entry). The limits bar the macro area on both sides,
       so no store can shrink. The specification and the README state the
       departure.
     - The macro-area goal of the sign-off (379,000 to 381,000 um2); ``make
       wide-lockstep`` against release 2.3 at every port; the specification,
       section Three wide SRAMs (release 3.0), and the README
   * - I2
     - medium
     - The plan budgeted only the segment macros, 0.04 ns slower. The pilot
       store moves from a 512x16 to a 512x32, whose slow clock-to-output is
       0.13 ns longer (6.27 to 6.69 ns against 6.14 to 6.56 ns), so its read
       slack falls from +0.76 ns to about +0.62 ns (estimate). Its data hold
       at the fast corner rises from about 0.28 to 0.34 ns, where release
       2.3's pilot leads were the smallest (0.18 to 0.24 ns), which leaves
       about -0.06 ns before repair (estimate). The 512x64's data hold at the
       slow corner is 1.03 ns against 0.89 ns. The clock tree stage stops
       when a lead leaves 0.3 +/- 0.1 ns, so more lead cannot be set without
       changing the stage for every release.
     - Every macro is budgeted, with its read slack and input hold slack at
       both corners. Release 3.0 sets its own lead target and tolerance in
       its own settings, so releases 2.0 to 2.3 rebuild unchanged.
     - The SRAM table of the run record "Release 3.0 three wide SRAMs"
       (lead, read slack and input hold slack at both corners for each
       macro); the sign-off's ``slack``; release 3.0's own lead settings in
       ``flow/settings_wide.tcl``; releases 2.0 to 2.3 rebuilt byte for byte
   * - I3
     - minor
     - Every check of release 2.3 includes its pin check against release
       2.0's routed layout, which release 3.0's new die and pin positions
       must fail. The floorplan stage and check name ``u_pilot0``,
       ``u_pilot1``, ``g_segment[2]`` and ``g_segment[3]`` by hand, and the
       planted floorplan fault matches only ``u_pilot0`` as a 512x16, so
       release 3.0's floorplan step cannot run, and a check that cannot run
       fails.
     - Release 3.0 is held to its own pin table (integration notes, section
       Release 3.0 pin table) in place of the pin check against release 2.0.
       Its floorplan stage and check, and their planted faults, find the
       three macros by query.
     - ``make wide-pins`` against release 3.0's own pin table, and its
       planted fault ``make wide-pins-fault``; release 3.0's floorplan and
       scan check, which finds the three macros by query, and its planted
       faults (``make wide-check-floorplan-fault``)

Checked and found sound by the review, with the reviewer's estimates:

- the merges, which follow lines that the access already has: both pilot
  stores share address and enables, and the four segment terms share one
  write strobe and address
- the held half, since the macro's output changes only on a read or a
  write-through, the averager never reads in a write cycle, and store 0 is
  next read four cycles later
- at least 2 cycles from a header's last segment write to a pass read, and at
  least 35 cycles from a pass read to the next write, so no write falls
  between a term and its held partner
- APB pilot accesses, the correlator's copy of its pilot word, the estimator
  and the coefficient take
- a pass abandoned by a start of frame or a pilot write, a pilot write during
  a header, resets of either domain, scan with ``men & ~scan_mode`` kept, and
  disabled frames
- the macro area of 379,925 um2, a core of about 1,720 x 1,147 um and a die
  of about 1,776 x 1,185 um, 1.6% below release 2.0's
- the north row ending about 1,241 um east of the core's west edge, which
  leaves about 479 um for the 118 north pins (337 um at a 2.88 um pitch)
- the segment reads at about +0.64 ns, the power against the 32.16 mW goal,
  and the CI time

Stage-margin headroom on the new placement needs a placed run and was not
checked.

Release 3.1: predictable stages
-------------------------------

The plan of release 3.1 (specification, section Predictable stages (release
3.1)) was reviewed once by one reviewer who had no part in it. The reviewer
had the requirements, the whole plan, the calibration tables, the stage
margins of the run record "Release 3.0 three wide SRAMs" and the flow's stage
timing, global route and make rules, and worked cases through the new
section. Eight faults were found, and the plan carries every fix. The sign-off
runs are those of the release 3.1 configuration (``xpic_l2_wide_b``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - The margins are measured by the stage timing, which reads only each
       stage's database, its parasitics and the mode's constraints, with the
       clocks ideal before the tree. Latencies kept as a setting of the
       placement stages alone are not in the database, so the margin check
       would still time the APB access clock gate's enable with its clock at
       zero and measure about 2.309 ns of loss, over 2.1 ns and twice the
       aim.
     - The expected latencies stand in a file of release 3.1's own
       (``flow/clock_latency_wideb.tcl``), named by its settings and part of
       every stage-timing stamp, and apply in the placement stages and in the
       stage timing of the margin check while the clocks are ideal. The
       calibration tables say that release 3.1's pre-tree margins are
       measured with them.
     - Release 3.1's stage margins at placement in both modes
       (``make wideb-stage-margins``); calibration tables, section Clock
       latency before the tree
   * - J2
     - serious
     - The clock tree stage times on straight-line placement estimates,
       which cannot see the detailed router's detours. Release 3.0's third
       attempt, spacing before global routing, still lost 1.123 ns at the
       tree (1.5 ns by the calibration rule, against a 1.0 ns ceiling),
       0.883 ns at global route, 0.455 ns over the routed stages' 0.1 ns at
       87 endpoints, and cost 0.197 ns of setup. Buffering every long net is
       out of reach: 6,666 routed nets over 100 um against about 23,600 um2
       (about 2,600 small buffers) left under the 54% placed bar.
     - The tree stage's repair and timing work on global routes with the
       long nets spaced. The rest of the long nets take their spacing before
       global routing. The plan quotes the third attempt's figures as those
       to beat.
     - Release 3.1's stage margins at the tree, global route and the routed
       stages; the record's table beside release 3.0's
   * - J3
     - serious
     - Absolute insertion delays on the flip-flops' clock pins shift every
       port path. Before the tree the port delays count from the ideal edge,
       after it from the mean register arrival (1.4 to 1.5 ns at the slow
       corner). The 86 interpolator capture flip-flops, ``m_axis_tready``,
       the ``cr_`` inputs and the scan inputs would each lose about 1.5 ns
       between placement and routing, and the outputs would look 1.5 ns
       short at placement.
     - Latencies are estimated relative to the mean register arrival of each
       clock. Flip-flops get none, each clock gate its own delay and subtree,
       each SRAM its slow-corner lead.
     - Release 3.1's stage margins on port endpoints at placement
   * - J4
     - medium
     - The RC correlation applies one capacitance per layer to every routed
       net over 100 um, and in release 1.0 5,119 of 5,212 such nets already
       had the next track free, so a separate model for spaced wires would
       not be tested by it.
     - Nets are grouped by their spacing rule from the DEF, each group
       against the values that the stages used for it, and the requirements'
       10% and 20% hold for each group and for the whole set.
     - Release 3.1's RC correlation by group (``make wideb-rc-groups``) and
       its planted fault (``make wideb-rc-groups-fault``)
   * - J5
     - medium
     - The flow is deterministic, so a release run of the last calibration
       commit rebuilds the same layout byte for byte and meets "holds on a
       run that it was not taken from" with a copy.
     - The three calibration runs and the signed-off layout are distinct
       layouts, with their routed DEF hashes listed in the record.
     - Run record "Release 3.1 predictable stages", section Stage margins
   * - J6
     - medium
     - The plan gave only the detailed-routing part of release 3.0's third
       attempt and left out its clock tree loss and setup cost, which are
       what the new plan must beat.
     - The plan quotes all its figures (with J2).
     - The plan; run record "Release 3.1 predictable stages"
   * - J7
     - minor
     - The only SRAM lead in the settings is the fast-corner aim of 0.4 ns,
       while the margins are timed at the slow corner, where release 3.0's
       routed leads were 0.697, 0.874 and 0.924 ns, so 0.27 to 0.52 ns of
       loss would stay on the paths into the macros.
     - Each macro gets its own slow-corner lead in the estimate.
     - Release 3.1's stage margins on the SRAM address and data endpoints
   * - J8
     - minor
     - The plan said that the changes live in files that only release 3.1
       reads, while the placement, global route and stage timing scripts are
       shared. It said that mutants run once under release 3.0, while every
       sign-off run of ``xpic_l2_wide_b`` repeats bench and mutants.
     - Settings that only release 3.1's rules set, in shared scripts guarded
       as release 3.0's tree repair setting was. Release 3.1's sign-off is
       complete, bench and mutants included.
     - Releases 1.0 to 3.0 rebuilt byte for byte on the release commit;
       release 3.1's sign-off

Checked and found sound by the review:

- the plan's figures against the records (losses, die, detours)
- the locked limits of release 3.1, which differ from release 3.0's only in
  comments, with release 3.0's die, macro area and power inside their goals
- a netlist before placement equal to release 3.0's, since every change acts
  at or after placement
- the same LEF from the same pin table, die and straps
- the estimates kept out of the tree stage, later stages, hand-off views and
  sign-off, which read only the constraints with propagated clocks
- crossings and reset pins, bounded without clock latency
- hold at the fast corner, which nothing before the tree repairs
- the SRAM lead and input hold on release 3.0's settings, scan shift at 40
  ns, and the CI time with release 3.1's early flow in place of release 3.0's
