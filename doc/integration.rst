XPIC integration notes
======================

These notes are for the chip team that places ``xpic`` in the terminal ASIC.
The block is one flat level, hardened in IHP SG13G2, with six SRAM macros
inside it. Everything seen at its ports is specified in the interface
specification (doc/interface.rst).

Hand-off views
--------------

``make final`` builds every view from a clean checkout into
``build/xpic/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``gds/xpic.gds`` (cells and SRAMs merged, top cell ``xpic``)
   * - abstract
     - ``views/xpic.lef``
   * - timing models
     - ``views/xpic_slow.lib``, ``views/xpic_fast.lib``
   * - netlist
     - ``views/xpic.v``, and ``views/xpic_pg.v`` with supply pins
   * - parasitics
     - ``views/xpic_slow.spef``, ``views/xpic_fast.spef``
   * - constraints
     - ``views/xpic_func.sdc`` (the functional constraints as read),
       ``views/xpic_routed.sdc`` (with the tree's mean arrival filled in)

Each timing model is written in a session of its own corner, from constraints
without driving cells, so the fast model keeps the fast clock-to-output.

Supplies
--------

The supply pins are the TopMetal2 straps, ``VDD`` and ``VSS``, running across
the whole block. Connect the chip grid to them from above. Metal1 to Metal5
inside the block carry signals; TopMetal1 carries the block's own straps, so
keep chip wiring off TopMetal1 and TopMetal2 over the block except for the
supply connections. The block's own static IR drop is measured with ideal
supplies at its straps; the chip's grid adds its own drop, so the chip must
keep its share of the 3% per rail (the README gives the block's figure).

Clocks and resets
-----------------

``clk`` (115 MHz) and ``apb_pclk`` (50 MHz) are asynchronous to each other.
Drive each from a clock tree of the chip; the block's own tree has its latency
in the timing models. Both resets are asynchronous at the pins and are
synchronized inside, so any pulse that lasts one edge of its clock is taken.
Assert both resets together at power-up. Either may be asserted alone later;
the interface specification gives what each does alone.

Port timing
-----------

The budgets below are the specification's, measured from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``s_axis_*``
     - ``clk``
     - 65% of the period (5.652 ns)
     - 65% (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk``
     - 3.9 ns (``m_axis_tready``)
     - 3.9 ns
   * - ``cr_*``
     - ``clk``
     - 3.5 ns
     -
   * - ``apb_*``
     - ``apb_pclk``
     - 10 ns
     - 10 ns
   * - ``scan_*`` outside shift
     - the pin's clock
     - 40%
     - 40%

Every port is buffered inside the block, and every output comes from a
flip-flop through its port buffer, except ``scan_out``, which passes a gate
opened by ``scan_mode``.

Carrier recovery must send a frame's pair of words after at least four further
beats of that frame have been accepted. Frames need at least 3,200 cycles from
start to start for an estimate with one lane.

Pins
----

The interpolator pins sit on the west edge and the combiner pins on the east
edge, both centred in the logic band between the SRAM rows and in bit order.
The carrier-recovery, APB, clock and reset pins sit on the north edge, and the
scan pins on the south edge, both in the macro-free east part.

Scan
----

Eight chains: 0 to 6 on ``clk``, 7 on ``apb_pclk``; ``scan_in[i]`` feeds chain
i and ``scan_out[i]`` ends it. Shift with ``scan_mode`` and ``scan_en`` high
and both clocks at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so
the reset pins act directly in test. The SRAMs are disabled while ``scan_en``
is high. The state after shift is arbitrary: assert both resets after a scan
test. The chain order is written to ``build/xpic/scan_stitch/scan_chains.rpt``.
