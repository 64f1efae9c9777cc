Reset bypass and the crossing search
====================================

The first crossing search on the one-lane layout (run ``final-l1-a``, RTL of
the working tree before commit ``d7e5ec3``) failed the reset entry:

::

   fail reset/rst_n: rst_n to g_lane[0].u_lane.out_valid: stage 1 of 2
   (g_lane[0].u_lane.out_valid) must feed one flip-flop of its own clock and
   nothing else ... and 834 more

In functional mode ``scan_mode`` is held at 0, which cuts the path from the
reset pin through the scan bypass. Synthesis had decomposed the core reset's
bypass multiplexer into an AND and an AOI gate, and the search does not carry
the held value through them (the APB reset's bypass, kept as a ``mux2`` cell,
passed).

Fix (commit ``d7e5ec3``): the bypass is an instantiated ``sg13g2_mux2_1``
behind the wrapper ``xpic_test_mux``, kept through synthesis. The search then
passed, with the synchronizer and qualified entries of the APB register file
listed (run ``final-l1-c``, commit ``52ce77b``: crossings 8 of 8, structure 7
of 7).
