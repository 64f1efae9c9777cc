Placement timing and the constraints of the test and reset pins
===============================================================

The first placement of the two-lane trial netlist (run ``trial-l2``, flow of
commit ``aa28b66``) stopped at the floorplan: ``check_setup`` found two
unconstrained endpoints, the first stages of the reset synchronizers. With a
scratch input delay on the reset pins it placed with:

::

   timing detail: group clk worst slack 0.215 ns
   overall WNS -1.835 ns, TNS -3,663 ns

The clk group met timing. The negative WNS came from the scan controls, which
had budgets on both clocks: the 8 ns input delay on ``apb_pclk`` combined with
the 8.695 ns bound on paths between the clocks left 0.7 ns for the path from
``scan_mode`` through the reset bypass into the clk flip-flops.

Fix (commit ``c7fe8a4``): the reset pins get an input delay of 0 on their own
clock beside their ``set_max_delay``, and the scan controls are timed on
``clk`` only, so that their paths into the APB domain are bounded as
crossings. Later (commit ``52ce77b``) ``scan_mode`` lost its budget
altogether, see "Static scan_mode".

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - WNS (slow, placed)
     - TNS
     - utilization
   * - ``trial-l2``
     - 2
     - -1.835 ns
     - -3,663 ns
     - 52.5%
   * - ``place-c7fe8a4``
     - 2
     - +1.182 ns
     - 0
     - 52.4%

The sign-off's early run on the placed layout of ``place-c7fe8a4`` passed
lock, sdc, constrained and exceptions. Its first attempt had failed to read the
DEF (``ODB-0167: cannot find VIA GENERATE rule viaTop1Array``): the sign-off
reads the standard-cell views from the installed flow's copy of the kit, whose
top via rules have other names than the PDK's. The technology set-up now takes
the standard-cell LEF, Liberty and GDS from that same copy.
