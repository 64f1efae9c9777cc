Extra DRC rules
===============

The sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), because they run on one core and take most
of a whole run. They were run on their own, with a scratch copy of the
configuration that sets ``extra_rules = true`` and its own output folder:

::

   signoff run SCRATCH/xpic_extra.toml --only drc --out SCRATCH/extra_drc

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - ``extra-drc-base``
     - ``rc-base`` (``c347b0e``), the layout of ``signoff-2``
     - main and extra
     - 0
     - 1,399 s
   * - ``extra-drc-int``
     - ``int-b70002a``, with the Metal5 straps, port buffers and spaced nets
     - 862 KLayout rules
     - 0
     - 1,439 s
   * - ``extra-drc-final``
     - ``final-631c34c`` (``631c34c``), the signed-off layout
     - 862 KLayout rules
     - 0
     - 1,296 s
   * - ``extra-drc-eco``
     - the release 1.1 ECO layout, rebuilt by ``make eco-signoff`` in a clean
       clone of ``f15fbd9``
     - 862 KLayout rules
     - 0
     - 2,026 s
   * - ``extra-drc-l2``
     - the derivative's layout of ``l2-46f884d``, whose routed DEF (sha256
       ``63fa2ffc``) ``l2signoff-6051e7d`` and the release run rebuilt
     - 862 KLayout rules
     - 0
     - 2,126 s
   * - ``extra-drc-l2-metal``
     - release 2.1's layout of ``hold-8a0f8cf``, whose routed DEF (sha256
       ``57e30038``) ``release21-8a8c994`` rebuilt, streamed to the GDS of
       ``hold-8a0f8cf`` (sha256 ``80e74cea``)
     - 862 KLayout rules
     - 0
     - 2,067 s
   * - ``extra-drc-l2-wide-b``
     - release 3.1's layout, rebuilt by ``make wideb-final`` in this clone with
       the routed DEF of ``wideb3-6806e06`` (sha256 ``6767f1c1``), streamed to
       GDS sha256 ``7667094b``
     - 862 KLayout rules
     - 0
     - 1,116 s
   * - ``extra-drc-access``
     - release 3.2's ECO layout (routed DEF sha256 ``d3aa61fc``, GDS sha256
       ``a4a770f8``), built by ``make access-final``
     - 862 KLayout rules
     - 0
     - 1,073 s
   * - ``extra-drc-access24``
     - release 2.4's ECO layout (routed DEF sha256 ``339e190f``, GDS sha256
       ``0d2dec35``), built by ``make access24-final``
     - 862 KLayout rules
     - 0
     - 927 s
   * - ``extra-drc-access12``
     - release 1.2's ECO layout (routed DEF sha256 ``fa3a48a3``, GDS sha256
       ``d119303f``), built by ``make access12-final``
     - 862 KLayout rules
     - 0
     - 669 s

::

   PASS  drc          3 of 3 items passed, 1296 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The run on the release 1.1 layout used a scratch copy of
``signoff/xpic_eco.toml`` in the same way, while other runs shared the
machine, which explains its longer time::

   PASS  drc          3 of 3 items passed, 2026 s
           note: density was not checked

The run on the derivative used a scratch copy of ``signoff/xpic_l2.toml`` in
the same way, with the same rule decks as ``extra-drc-final``, while the
derivative's views and the release runs shared the machine::

   PASS  drc          3 of 3 items passed, 2126 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The run on release 2.1 used a scratch copy of ``signoff/xpic_l2_metal.toml``
in the same way, with ``-j 4``, while other runs shared the machine::

   PASS  drc          3 of 3 items passed, 2067 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The runs on releases 3.1 and 3.2 used scratch copies of
``signoff/xpic_l2_wide_b.toml`` and ``signoff/xpic_l2_wide_b_eco.toml`` in the
same way, side by side with other runs::

   PASS  drc          3 of 3 items passed, 1116 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 1073 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The runs on releases 2.4 and 1.2 used scratch copies of
``signoff/xpic_l2_fast_eco.toml`` and ``signoff/xpic_eco_access.toml`` in the
same way, side by side with each other and with the sign-off runs of the two
releases::

   PASS  drc          3 of 3 items passed, 927 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 669 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Every marker database (front, back, wells and extra0 to extra5) is empty, in
each of the runs above.

The sign-off's report gives the count of 862 rules for every run in the
table. In the runs on releases 3.1, 3.2, 2.4 and 1.2, the three runs of the
kit's main deck (front, back and wells) log 591 rules by name as they execute
them. The six decks of the extra rules (extra0 to extra5) log none by name but
hold 272 more, the filler, latch-up and recommended rules among them, all
switched on. The 591 rules are therefore the main deck's alone, and these
runs ran the same decks as those on releases 1.0 to 3.0. The two parts name
863 rules, one more than the sign-off's count, and the difference was not
traced.

The SRAMs are the kit's and were not checked inside. The density rules were
not run, and the block has no metal fill, so the minimum densities of Metal1
to TopMetal2 are left to the chip's fill (integration notes, Keep-outs).
