XPIC runs
=========

Each row is one run of the flow or of the sign-off command. Timing is setup at
the slow corner and hold at the fast corner, with placement parasitics before
routing and extracted parasitics after it. Area is the standard-cell area
without fill. The records beside this table give the runs that decided
something, failed ones too. ``runs/signoff.csv`` holds the figures that the
sign-off's record check compares against, written by the last whole run with
``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``trial-l2``
     - ``aa28b66`` and units being written
     - 2
     - placed
     - -1.835
     - -3,663
     -
     - 3 edges
     -
     - 624,558
     - First synthesis and the lane count; Placement timing
   * - ``place-c7fe8a4``
     - ``c7fe8a4``
     - 2
     - placed
     - +1.182
     - 0
     -
     -
     -
     - 623,359
     - Placement timing
   * - ``backend-l2``
     - ``f1be9cb``
     - 2
     - GDS
     - +0.400
     - 0
     - +0.093
     - 1 track
     - 0
     - 645,516
     -
   * - ``count-52ce77b``
     - ``52ce77b``
     - 1 and 2
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and the lane count
   * - ``final-l1-a``
     - ``d7e5ec3`` before the mux cell
     - 1
     - GDS
     - +0.429
     - 0
     - +0.079
     - 0
     - 0
     -
     - Reset bypass
   * - ``final-l1-b``
     - ``72a420d``
     - 1
     - GDS
     - -4.794
     - -4.794
     - +0.091
     - 0
     - 0
     -
     - Static scan_mode
   * - ``final-l1-c``
     - ``52ce77b``
     - 1
     - GDS
     - +0.462
     - 0
     - +0.091
     - 0
     - 0
     - 483,779
     - Static scan_mode
   * - ``signoff-0``
     - ``52ce77b`` layout, bench being edited
     - 1
     - sign-off: 23 passed, 7 failed
     - +0.541
     - 0
     - +0.104
     -
     - 0
     - 483,855
     - First whole sign-off run
   * - ``final-l1-d``
     - ``a2b4f12``
     - 1
     - GDS
     - +1.118
     - 0
     - +0.084
     - 0
     - 0
     - 491,539
     -
   * - ``final-l1-e``
     - ``71d875b`` settings, before the RC fit
     - 1
     - GDS, 54% outline
     - +1.137
     - 0
     - +0.085
     - 0
     - 0
     - 488,992
     -
   * - ``rc-fit-54``
     - ``93a1316``
     - 1
     - GDS, RC check
     - +1.137
     - 0
     - +0.085
     - 0
     - 0
     - 488,992
     - RC correlation; Stage setup margins
   * - ``signoff-1``
     - ``989b9dc``
     - 1
     - sign-off: 28 passed, 1 failed
     - +1.199
     - 0
     - +0.084
     - 0
     - 0
     - 489,013
     - this table
   * - ``signoff-2``
     - ``3c0651f``
     - 1
     - sign-off: SIGNOFF PASS, 29 passed
     - +1.199
     - 0
     - +0.084
     - 0
     - 0
     - 489,013
     - Sign-off run 2
   * - ``rc-base``
     - ``c347b0e``
     - 1
     - GDS, RC check
     - +1.137
     - 0
     - +0.085
     - 0
     - 0
     - 488,992
     - RC correlation
   * - ``rc-ports``
     - ``5426a52`` with the density of ``c00cf95``
     - 1
     - GDS, RC check
     - +1.139
     - 0
     - +0.091
     - 1 track
     - 0
     -
     - RC correlation
   * - ``rc-spacing``
     - ``c00cf95``
     - 1
     - GDS, RC check
     - +1.079
     - 0
     - +0.086
     - 1 track
     - 0
     - 491,018
     - RC correlation; Power grid
   * - ``rc-layout``
     - ``bbcaabf``
     - 1
     - GDS, RC, power and drop
     - +1.053
     - 0
     - +0.077
     - 0
     - 0
     - 490,977
     - RC correlation; Power grid
   * - ``rc-fit-slow``
     - ``884fbbc``
     - 1
     - GDS, RC check
     - +1.028
     - 0
     - +0.082
     - 0
     - 0
     -
     - RC correlation
   * - ``lanes2-602f3b6``
     - ``602f3b6``
     - 2
     - synthesis and bench
     -
     -
     -
     -
     -
     -
     - two-lane build (testbench guide)
   * - ``margins-85f8034``
     - ``85f8034``
     - 1
     - GDS, stage margins
     - +1.137
     - 0
     - +0.085
     - 0
     - 0
     - 488,992
     - Stage setup margins
   * - ``handoff-c948f2d``
     - ``c948f2d``
     - 1
     - GDS, hand-off views
     - +1.137
     - 0
     - +0.085
     - 0
     - 0
     - 488,992
     - integration notes, Hand-off views
   * - ``int-b70002a``
     - ``b70002a``
     - 1
     - GDS, stage margins, RC, hand-off, extra-rule DRC
     - +1.028
     - 0
     - +0.082
     - 0
     - 0
     - 489,050
     - Stage setup margins; Extra DRC rules
   * - ``final-fdee574``
     - ``fdee574``
     - 1
     - sign-off: 27 passed, gatesim failed
     - +1.097
     - 0
     - +0.082
     - 0
     - 0
     - 489,050
     - Sign-off run final-fdee574
   * - ``final-c164b34``
     - ``c164b34``
     - 1
     - sign-off: 28 passed, electrical failed
     - +1.029
     - 0
     - +0.082
     - 0
     - 0
     - 491,383
     - Sign-off run final-c164b34
   * - ``final-631c34c``
     - ``631c34c``
     - 1
     - sign-off: SIGNOFF PASS, 29 passed, own checks pass
     - +0.991
     - 0
     - +0.079
     - 0
     - 0
     - 488,358
     - Sign-off run final-631c34c
   * - ``extra-drc-final``
     - ``631c34c``
     - 1
     - extra-rule DRC of ``final-631c34c``
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - ``release-31275fd``
     - ``31275fd``
     - 1
     - release sign-off: SIGNOFF PASS, 30 passed, own checks pass
     - +0.991
     - 0
     - +0.079
     - 0
     - 0
     - 488,358
     - Release 1.0
   * - ``eco-cd6b8b0``
     - ``cd6b8b0``
     - 1
     - release 1.1 ECO, sign-off: SIGNOFF PASS, 30 passed, own checks pass
     - +0.874
     - 0
     - +0.045
     - 0
     - 0
     - 490,354
     - Release 1.1 functional ECO (clock skew 0.336 ns, superseded)
   * - ``eco-5e929c5``
     - ``5e929c5``
     - 1
     - release 1.1 ECO, sign-off: SIGNOFF PASS, 30 passed, own checks pass
     - +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 490,351
     - Release 1.1 functional ECO
   * - ``release11-abcbf93``
     - ``abcbf93``
     - 1
     - release 1.1 sign-off: SIGNOFF PASS, 31 passed, own checks pass
     - +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 490,351
     - Release 1.1
   * - ``signoff-abcbf93``
     - ``abcbf93``
     - 1
     - release 1.0 sign-off on the 1.1 commit: SIGNOFF PASS, 30 passed, own checks pass
     - +0.991
     - 0
     - +0.079
     - 0
     - 0
     - 488,358
     - Release 1.1
   * - ``l2-pass1-b8a6fe0``
     - ``b8a6fe0``
     - 2
     - derivative's first full pass, sign-off: SIGNOFF FAIL (9 checks, spare tie names)
     - +0.355
     - 0
     - +0.056
     - 0
     - 0
     - 672,121
     - Two-lane derivative, first full pass
   * - ``l2-f15fbd9``
     - ``f15fbd9``
     - 2
     - derivative on its own outline, sign-off: SIGNOFF PASS, 29 passed, own checks pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Two-lane derivative on its own outline
   * - ``trial-f15fbd9``
     - ``1fd6be2``
     - 2
     - metal-only change on a copy of ``l2-f15fbd9``: frozen 10 of 10, 3 nets rerouted
     -
     -
     -
     -
     - 0
     -
     - Metal-only change trial
   * - ``signoff-f15fbd9``, ``eco-f15fbd9``
     - ``f15fbd9``
     - 1
     - releases 1.0 and 1.1 rebuilt in a clean clone with ``HOME`` unset: every check passes but ``lvs``, whose Magic crashes without ``HOME`` (exit -11); ``lvs`` alone with ``HOME`` set passed for both
     - +0.991, +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 488,358, 490,351
     - Two-lane derivative on its own outline
   * - ``extra-drc-eco``
     - ``f15fbd9``
     - 1
     - release 1.1 layout, kit's extra DRC rules: 0 markers
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - ``l2-5fcee50``
     - ``5fcee50``
     - 2
     - derivative with its bench patch, same layout: SIGNOFF PASS, 29 passed
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Two-lane derivative on its own outline
   * - ``l2-46f884d``
     - ``46f884d``
     - 2
     - derivative rebuilt with its loops routed again, sign-off with ``--record``: SIGNOFF PASS, 29 passed, own checks pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Two-lane derivative on its own outline
   * - ``trial-46f884d``
     - ``46f884d``
     - 2
     - metal-only change on a copy of ``l2-46f884d``: frozen 10 of 10, 3 nets rerouted
     -
     -
     -
     -
     - 0
     -
     - Metal-only change trial
   * - ``signoff-46f884d``, ``eco-46f884d``
     - ``46f884d``
     - 1
     - releases 1.0 and 1.1 rebuilt in a clean clone, ``HOME`` set: SIGNOFF PASS, 30 and 31 passed, own checks pass
     - +0.991, +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 488,358, 490,351
     - Releases 1.0 and 1.1 beside the derivative
   * - ``l2signoff-6051e7d``
     - ``6051e7d``
     - 2
     - ``make l2-signoff`` on a clean clone: SIGNOFF PASS, 30 passed with the record check, 8 own steps pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Two-lane derivative on its own outline
   * - ``extra-drc-l2``
     - ``46f884d``
     - 2
     - derivative layout of ``l2-46f884d``, kit's extra DRC rules: 0 markers
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - ``release2-1bf22d5``
     - ``1bf22d5``
     - 2
     - release 2.0 sign-off: SIGNOFF PASS, 30 passed with the die-area goal and the record check, 10 own steps pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Release 2.0
   * - ``signoff-1bf22d5``
     - ``1bf22d5``
     - 1
     - release 1.0 rebuilt in a clean clone: SIGNOFF PASS, 30 passed, 8 own steps pass
     - +0.991
     - 0
     - +0.079
     - 0
     - 0
     - 488,358
     - Release 2.0
   * - ``eco-1bf22d5``
     - ``1bf22d5``
     - 1
     - release 1.1 rebuilt in a clean clone: SIGNOFF PASS, 31 passed, 9 own steps pass
     - +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 490,351
     - Release 2.0
   * - ``hold-8a0f8cf``
     - ``8a0f8cf``
     - 2
     - release 2.1 metal-only change on the routed 2.0 layout, sign-off with ``--record``: SIGNOFF PASS, 30 passed, 15 own steps pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Release 2.1 coefficient hold
   * - ``release21-a17d56a``
     - ``a17d56a``
     - 2
     - release 2.1 release run: SIGNOFF PASS, 31 passed; 4 own steps failed, release 2.0's GDS missing in a clean clone
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Release 2.1
   * - ``release21-8a8c994``
     - ``8a8c994``
     - 2
     - release 2.1 release run on a clean clone: SIGNOFF PASS, 31 passed with the record check, 15 own steps pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Release 2.1
   * - ``signoff-8a8c994``
     - ``8a8c994``
     - 1
     - release 1.0 rebuilt in a clean clone: SIGNOFF PASS, 30 passed, 8 own steps pass
     - +0.991
     - 0
     - +0.079
     - 0
     - 0
     - 488,358
     - Release 2.1
   * - ``eco-8a8c994``
     - ``8a8c994``
     - 1
     - release 1.1 rebuilt in a clean clone: SIGNOFF PASS, 31 passed, 9 own steps pass
     - +0.884
     - 0
     - +0.079
     - 0
     - 0
     - 490,351
     - Release 2.1
   * - ``l2-8a8c994``
     - ``8a8c994``
     - 2
     - release 2.0 rebuilt in a clean clone: SIGNOFF PASS, 30 passed, 10 own steps pass
     - +0.331
     - 0
     - +0.083
     - 0
     - 0
     - 675,369
     - Release 2.1
   * - ``lp1-55a960f``
     - ``55a960f``
     - 2
     - release 2.2 first full pass, 49 gates, release 2.0's settings: sign-off 24.329 mW, SIGNOFF PASS with --only power,slack; spare reach 151.9 um, cts margin 1.014 of 1.0 ns
     - +0.137
     - 0
     - +0.072
     - 3 tracks
     - 0
     - 656,635
     - Release 2.2 power recovery
   * - ``lp4-b5704c9``
     - ``b5704c9``
     - 2
     - release 2.2, spare tiles of 140 um: clock tree stopped, pilot store 1 led by 0.409 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.2 power recovery
   * - ``lp5-c633c2d``
     - ``c633c2d``
     - 2
     - release 2.2, SRAMs fed again after the slew check, sizing ECO: margins missed at cts, route_global and the routed stages
     - +0.263 (flow)
     - 0
     - +0.086 (flow)
     - -
     - 0
     - 659,569
     - Release 2.2 power recovery
   * - ``lp6-4d3b010``
     - ``4d3b010``
     - 2
     - release 2.2, placement density 0.40: margins missed at place_detail and the routed stages
     - +0.020
     - 0
     - +0.091
     - 0
     - 0
     - 662,192
     - Release 2.2 power recovery
   * - ``lp7-f764f2d``
     - ``f764f2d``
     - 2
     - release 2.2, coefficients ungated, sign-off with --record: SIGNOFF PASS, 29 passed; route_global margin 1.409 of 1.4 ns
     - +0.242
     - 0
     - +0.071
     - 0
     - 0
     - 662,042
     - Release 2.2 power recovery
   * - ``release22-9c65bbc``
     - ``9c65bbc``
     - 2
     - release 2.2 release run: SIGNOFF PASS with --release, 30 passed, after a run that memory stopped; stage margins open
     - +0.242
     - 0
     - +0.071
     - 0
     - 0
     - 662,042
     - Release 2.2
   * - ``extra-drc-l2-lp``
     - ``9a984ee``
     - 2
     - the kit's extra DRC rules on release 2.2's layout, rebuilt by ``make lp-final``: 862 rules, 0 markers
     -
     -
     -
     -
     - 0
     - 662,042
     - Release 2.3 faster speed grade
   * - ``exp-66``
     - files of ``a713e2f``
     - 2
     - release 2.2's RTL built for a 6.6 ns clock and laid out with release 2.2's settings, timed at 7.407 ns: ECO stage, flow's extraction
     - +0.009
     - 0
     - +0.084
     - 0
     - 0
     - 669,744
     - Release 2.3 faster speed grade
   * - ``fast1-65256d2``
     - ``65256d2``
     - 2
     - release 2.3, sign-off with --record: SIGNOFF PASS, 29 passed; routed stage margins missed after the ECO stage routed three looped nets again
     - +0.574
     - 0
     - +0.082
     - 0
     - 0
     - 685,332
     - Release 2.3 faster speed grade
   * - ``fast2-9860cfb``
     - ``9860cfb``
     - 2
     - release 2.3 with its loops kept, sign-off with --record: SIGNOFF PASS, 29 passed; stage margins held
     - +0.578
     - 0
     - +0.082
     - 0
     - 0
     - 685,332
     - Release 2.3 faster speed grade
   * - ``extra-drc-l2-fast``
     - ``9860cfb``
     - 2
     - the kit's extra DRC rules on release 2.3's layout of ``fast2-9860cfb``: 862 rules, 0 markers
     -
     -
     -
     -
     - 0
     - 685,332
     - Release 2.3 faster speed grade
   * - ``wide1-8b3c4e1``
     - ``8b3c4e1``
     - 2
     - release 3.0 first full pass, SRAM lead 0.3 ns; sign-off 29 passed, no record row yet
     - +0.203
     - 0
     - +0.082
     - 0
     - 0
     - 683,512
     - Release 3.0 three wide SRAMs
   * - ``wide-lead04``
     - ``8b3c4e1`` with a lead of 0.4 ns
     - 2
     - release 3.0 to GDS in a scratch copy: +0.645 ns after the tree with 280 hold buffers in place of 512
     - +0.198
     - 0
     - +0.072
     - 0
     - 0
     - 683,512
     - Release 3.0 three wide SRAMs
   * - ``loops-vip``
     - ``6260067``
     - 2
     - release 2.3's global route of ``fast2-9860cfb`` routed in detail with vias inside the Metal1 pins: its three loops gone, one new
     - +0.322
     - 0
     -
     - 0
     - 0
     - 685,332
     - Release 3.0 three wide SRAMs
   * - ``loops-m2``
     - ``6260067``
     - 2
     - the same global route with signal wires above Metal1: no loop, no violation
     - +0.563
     - 0
     - +0.084
     - 0
     - 0
     - 685,332
     - Release 3.0 three wide SRAMs
   * - ``wide2-66af105``
     - ``66af105``
     - 2
     - release 3.0, lead 0.4 ns, signal wires above Metal1: the ECO stage's route kept 13 shorts and was stopped
     - +0.414
     - 0
     -
     - 0
     - 13
     - 681,218
     - Release 3.0 three wide SRAMs
   * - ``wide2-2c39d79``
     - ``2c39d79``
     - 2
     - the ECO stage with Metal1 open: clean, but segment store 1's clock pin slewed 0.67 ns; sign-off stopped
     - +0.414
     - 0
     - +0.086
     - 0
     - 0
     - 681,218
     - Release 3.0 three wide SRAMs
   * - ``wide3-240c139``
     - ``240c139`` (layout of ``6260067``)
     - 2
     - SRAM clock slew held to half the limit; sign-off with --record: SIGNOFF PASS, 29 passed; stage margins over
     - +0.453
     - 0
     - +0.055
     - 0
     - 0
     - 680,246
     - Release 3.0 three wide SRAMs
   * - ``wide-density36``
     - ``240c139`` with density 0.36
     - 2
     - global route +0.767 ns; detailed routing did not converge and was stopped
     -
     -
     -
     - 0
     -
     - 680,496
     - Release 3.0 three wide SRAMs
   * - ``wide-ctsopt``
     - ``6260067`` with sizing-only repair after the tree
     - 2
     - stage losses 2.309, 1.169, 1.463 ns; routed +0.510 ns
     - +0.510
     - 0
     - +0.087
     - 0
     - 0
     - 684,208
     - Release 3.0 three wide SRAMs
   * - ``wide-spacing``
     - ``wide-ctsopt`` with the spaced nets routed globally again
     - 2
     - global route within its margin, detailed routing 87 endpoints over; not kept
     - +0.313
     - 0
     -
     - 9
     - 0
     -
     - Release 3.0 three wide SRAMs
   * - ``wide4-65d0684``
     - ``65d0684`` (layout of ``625d16a``)
     - 2
     - release 3.0 with sizing-only repair after the tree, sign-off with --record: SIGNOFF PASS, 29 passed; stage margins over at three stages
     - +0.570
     - 0
     - +0.086
     - 0
     - 0
     - 684,208
     - Release 3.0 three wide SRAMs
   * - ``extra-drc-l2-wide``
     - ``95cf976`` (layout of ``wide4-65d0684``)
     - 2
     - the kit's extra DRC rules on release 3.0's layout of ``wide4-65d0684`` (GDS sha256 ``62e1b5a3``): 862 rules, 0 markers, 1,148 s
     -
     -
     -
     -
     - 0
     - 684,208
     - Release 3.0
   * - ``release30-ba08b9e``
     - ``ba08b9e``
     - 2
     - release 3.0 release run on a clean clone beside the locked limits: SIGNOFF PASS, 30 passed with ``--release``, lock, goals and record; routed DEF ``0e60fc67`` as ``wide4-65d0684``; 19 of 20 own steps pass, stage margins open
     - +0.570
     - 0
     - +0.086
     - 0
     - 0
     - 684,208
     - Release 3.0
   * - ``fast30-ba08b9e``
     - ``ba08b9e``
     - 2
     - release 2.3 rebuilt on a clean clone: SIGNOFF PASS, 29 passed, routed DEF ``c0343eb9`` as released, 21 of 21 own steps pass
     - +0.578
     - 0
     - +0.082
     - 0
     - 0
     - 685,332
     - Release 3.0
   * - ``defs30-ba08b9e``
     - ``ba08b9e``
     - 1 and 2
     - releases 1.0 to 2.2 rebuilt on a clean clone: routed DEFs ``515f040c``, ``7c8250cc``, ``63fa2ffc``, ``57e30038``, ``bc3edeb6``, each as released
     -
     -
     -
     -
     -
     -
     - Release 3.0
   * - ``wideb1``
     - working tree of 6f5bc2d's first pass
     - 2
     - routed; expected latency and clock gates at sinks, long nets spaced after global routing: stage losses 1.770, 1.186, 1.303, 0.194 ns; 121 nets detoured
     - +0.677 (flow)
     - 0
     - +0.055 (flow)
     - 0
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-metal1``
     - as wideb1
     - 2
     - wideb1's global route routed in detail with Metal1 open: 129 nets detoured, 504 s
     - +0.627 (flow)
     - 0
     - +0.093 (flow)
     -
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-nospace``
     - as wideb1
     - 2
     - wideb1's global route with no spacing rule: no detour, tree 1.323 ns and global route 1.651 ns lost
     - +0.390 (flow)
     - 0
     -
     -
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-upper``
     - working tree
     - 2
     - spacing on Metal4 and Metal5 before global routing: losses 1.606, 0.708, 0.819, 0.034 ns; RC correlation -11.8%, 35.9%, fails; not kept
     - +0.653 (flow)
     - 0
     - +0.082 (flow)
     - 295
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-upper-after``
     - working tree
     - 2
     - the same spacing after global routing: losses 1.805, 1.033, 1.150 ns; RC correlation fails; not kept
     - +0.681 (flow)
     - 0
     - +0.089 (flow)
     - 0
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-upper-layers``
     - working tree
     - 2
     - wideb-upper with the spaced nets held to Metal4 and Metal5: global route overflowed by 720 tracks, stopped
     -
     -
     -
     - 720
     -
     -
     - Release 3.1 predictable stages
   * - ``wideb-m3m5``
     - working tree
     - 2
     - spacing on Metal3 to Metal5, spaced nets held there: detailed routing not converged after 40 min, stopped
     -
     -
     -
     - 0
     -
     -
     - Release 3.1 predictable stages
   * - ``wideb-counted``
     - working tree
     - 2
     - spacing on every layer before global routing, four routes a stage: losses 1.622, 1.230, 1.324, 0.078 ns; RC correlation -2.7%, 11.2%
     - +0.557 (flow)
     - 0
     - +0.072 (flow)
     - 5
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-seed2-6806e06``
     - ``6806e06``
     - 2
     - calibration run, placement seed 2: losses 1.460, 1.138, 0.897, 0.034 ns; routed DEF 3e387f56
     - +0.427 (flow)
     - 0
     -
     -
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-seed3-6806e06``
     - ``6806e06``
     - 2
     - calibration run, placement seed 3: losses 1.483, 1.760, 0.997, 0.116 ns; routed DEF 3e7e416a
     - +0.508 (flow)
     - 0
     -
     -
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb-seed4-6806e06``
     - ``6806e06``
     - 2
     - calibration run, placement seed 4: losses 1.266, 1.352, 0.936, 0.041 ns; routed DEF f36a7489
     - +0.532 (flow)
     - 0
     -
     -
     - 0
     -
     - Release 3.1 predictable stages
   * - ``wideb3-6806e06``
     - ``64b1843`` (layout of ``6806e06``)
     - 2
     - release 3.1, make wideb-signoff with --record: SIGNOFF PASS, 29 passed; stage margins of release 2.0 held at every stage (1.507, 0.900, 0.818, 0.043 ns); floorplan steps failed on the check's reading of the settings, fixed and passed
     - +0.573
     - 0
     - +0.073
     - 11
     - 0
     - 692,119
     - Release 3.1 predictable stages
   * - ``release31-f2ffb82``
     - ``f2ffb82``
     - 2
     - release 3.1 release run on a clean clone beside the locked limits: SIGNOFF PASS, 30 passed with ``--release``, lock, goals and record; routed DEF ``6767f1c1`` as ``wideb3-6806e06``; 28 of 28 own steps pass
     - +0.573
     - 0
     - +0.073
     - 11
     - 0
     - 692,119
     - Release 3.1
   * - ``wide31-f2ffb82``
     - ``f2ffb82``
     - 2
     - release 3.0 rebuilt on a clean clone: SIGNOFF PASS, 30 passed, routed DEF ``0e60fc67`` as released; 22 of 23 own steps pass, stage margins open as released
     - +0.570
     - 0
     - +0.086
     - 0
     - 0
     - 684,208
     - Release 3.1
   * - ``defs31-f2ffb82``
     - ``f2ffb82``
     - 1 and 2
     - releases 1.0 to 2.3 rebuilt on a clean clone: routed DEFs ``515f040c``, ``7c8250cc``, ``63fa2ffc``, ``57e30038``, ``bc3edeb6``, ``c0343eb9``, each as released
     -
     -
     -
     -
     -
     -
     - Release 3.1
   * - ``extra-drc-l2-wide-b``
     - ``b48ae7a`` (layout of ``wideb3-6806e06``)
     - 2
     - the kit's extra DRC rules on release 3.1's layout, rebuilt in this clone (routed DEF ``6767f1c1``, GDS sha256 ``7667094b``): 862 rules, 0 markers, 1,116 s
     -
     -
     -
     -
     - 0
     - 692,119
     - Extra DRC rules
   * - ``access-trial1``
     - working tree on ``7210a7c``
     - 2
     - release 3.2's ECO stage sweeping every gate that drove nothing: 101 gates swept, 98 of them dead in release 3.1; not kept
     - +0.574 (flow)
     - 0
     - +0.074 (flow)
     -
     - 0
     -
     - Release 3.2 core access ECO
   * - ``access-trial2``
     - working tree on ``7210a7c``
     - 2
     - the same, keeping the gates that drove nothing before: 3 swept, but 23 repair buffers, 21 on untouched nets; not kept
     - +0.575 (flow)
     - 0
     - +0.074 (flow)
     -
     - 0
     -
     - Release 3.2 core access ECO
   * - ``access-trial3``
     - working tree on ``7210a7c``
     - 2
     - the same, with untouched nets held in repair: 16 cells added, 3 removed; kept as ``06ac1ae``
     - +0.506 (flow)
     - 0
     - +0.074 (flow)
     -
     - 0
     - 692,402
     - Release 3.2 core access ECO
   * - ``extra-drc-access``
     - ``bb1842c``
     - 2
     - the kit's extra DRC rules on release 3.2's layout (routed DEF ``d3aa61fc``, GDS sha256 ``a4a770f8``): 862 rules, 0 markers, 1,073 s
     -
     -
     -
     -
     - 0
     - 692,402
     - Extra DRC rules
   * - ``access-fa98f79``
     - ``fa98f79``
     - 2
     - release 3.2, make access-signoff with --record: SIGNOFF PASS, 30 passed; 13 of 13 own steps pass; routed DEF ``d3aa61fc``
     - +0.573
     - 0
     - +0.073
     -
     - 0
     - 692,402
     - Release 3.2 core access ECO
   * - ``release32-143c5ee``
     - ``143c5ee``
     - 2
     - release 3.2 release run on a clean clone beside the locked limits: SIGNOFF PASS, 31 passed with ``--release``, lock, goals and record; routed DEF ``d3aa61fc`` as ``access-fa98f79``; 13 of 13 own steps pass
     - +0.573
     - 0
     - +0.073
     -
     - 0
     - 692,402
     - Release 3.2
   * - ``wideb32-143c5ee``
     - ``143c5ee``
     - 2
     - release 3.1 rebuilt on a clean clone: SIGNOFF PASS, 30 passed with ``--release``; routed DEF ``6767f1c1`` as released; 28 of 28 own steps pass
     - +0.573
     - 0
     - +0.073
     -
     - 0
     - 692,119
     - Release 3.2
   * - ``ci-143c5ee``
     - ``143c5ee``
     - 1 and 2
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 29 of 29 steps in 580 s
     -
     -
     -
     -
     -
     -
     - Release 3.2
   * - ``access24-layout``
     - ``d91580f``
     - 2
     - release 2.4's change list and ECO stage on release 2.3's layout (routed DEF ``c0343eb9``): 11 cells added, 4 removed, 3 wire loops of release 2.3 routed again
     - +0.498 (flow)
     - 0
     - +0.075 (flow)
     -
     - 0
     - 685,513
     - Releases 2.4 and 1.2 core access ECO
   * - ``access12-layout``
     - ``d91580f``
     - 1
     - release 1.2's change list and ECO stage on release 1.1's layout (routed DEF ``7c8250cc``), with the prefix ``eco2_``: 13 cells added, 8 removed
     - +0.802 (flow)
     - 0
     - +0.080 (flow)
     -
     - 0
     - 490,527
     - Releases 2.4 and 1.2 core access ECO
   * - ``extra-drc-access24``
     - ``d91580f``
     - 2
     - the kit's extra DRC rules on release 2.4's layout (routed DEF ``339e190f``, GDS sha256 ``0d2dec35``): 862 rules, 0 markers, 927 s
     -
     -
     -
     -
     - 0
     - 685,513
     - Extra DRC rules
   * - ``extra-drc-access12``
     - ``d91580f``
     - 1
     - the kit's extra DRC rules on release 1.2's layout (routed DEF ``fa3a48a3``, GDS sha256 ``d119303f``): 862 rules, 0 markers, 669 s
     -
     -
     -
     -
     - 0
     - 490,527
     - Extra DRC rules
   * - ``access12-c744dbb``
     - ``c744dbb``
     - 1
     - release 1.2, make access12-signoff with --record: SIGNOFF PASS, 30 passed; 12 of 13 own steps pass, port slack failing on the one-lane groups; bench monitor variables without start values; replaced by ``access12-00897d4``
     - +0.884
     - 0
     - +0.079
     -
     - 0
     - 490,527
     - Releases 2.4 and 1.2 core access ECO
   * - ``access24-19fdae3``
     - ``19fdae3``
     - 2
     - release 2.4, make access24-signoff with --record: SIGNOFF PASS, 30 passed; 13 of 13 own steps pass; routed DEF ``339e190f``
     - +0.574
     - 0
     - +0.083
     -
     - 0
     - 685,513
     - Releases 2.4 and 1.2 core access ECO
   * - ``access12-00897d4``
     - ``00897d4``
     - 1
     - release 1.2, make access12-signoff with --record: SIGNOFF PASS, 30 passed; 13 of 13 own steps pass; routed DEF ``fa3a48a3``
     - +0.884
     - 0
     - +0.079
     -
     - 0
     - 490,527
     - Releases 2.4 and 1.2 core access ECO
   * - ``release24-65b2d85``
     - ``65b2d85``
     - 2
     - release 2.4 release run on a clean clone beside the locked limits: SIGNOFF PASS, 31 passed with ``--release``, lock, goals and record; routed DEF ``339e190f`` as ``access24-19fdae3``, release 2.3's ``c0343eb9`` as released; 13 of 13 own steps pass
     - +0.574
     - 0
     - +0.083
     -
     - 0
     - 685,513
     - Releases 2.4 and 1.2
   * - ``fast24-65b2d85``
     - ``65b2d85``
     - 2
     - release 2.3 in the same clone: SIGNOFF PASS, 30 passed with ``--release``, record of ``fast2-9860cfb``; 21 of 21 own steps pass
     - +0.578
     - 0
     - +0.082
     -
     - 0
     - 685,332
     - Releases 2.4 and 1.2
   * - ``release12-fdb9ec8``
     - ``fdb9ec8``
     - 1
     - release 1.2 release run on a clean clone beside the locked limits: SIGNOFF PASS, 31 passed with ``--release``, lock, goals and record; routed DEF ``fa3a48a3`` as ``access12-00897d4``, releases 1.0 and 1.1 as released; 13 of 13 own steps pass
     - +0.884
     - 0
     - +0.079
     -
     - 0
     - 490,527
     - Releases 2.4 and 1.2
   * - ``eco12-fdb9ec8``
     - ``fdb9ec8``
     - 1
     - release 1.1 in the same clone: SIGNOFF PASS, 31 passed with ``--release``, record of ``eco-5e929c5``; 9 of 9 own steps pass
     - +0.884
     - 0
     - +0.079
     -
     - 0
     - 490,351
     - Releases 2.4 and 1.2
   * - ``ci-fdb9ec8``
     - ``fdb9ec8``
     - 1 and 2
     - ``.ci/run`` on a clean clone with an empty ``HOME``: 31 of 31 steps in 810 s, beside release 3.2's release run
     -
     -
     -
     -
     -
     -
     - Releases 2.4 and 1.2
   * - ``release32-fdb9ec8``
     - ``fdb9ec8``
     - 2
     - release 3.2 on a clean clone after the ECO stage's prefix change: SIGNOFF PASS, 31 passed with ``--release``, lock, goals and record; routed DEFs ``6767f1c1`` and ``d3aa61fc`` as released; 13 of 13 own steps pass
     - +0.573
     - 0
     - +0.073
     -
     - 0
     - 692,402
     - Releases 2.4 and 1.2
