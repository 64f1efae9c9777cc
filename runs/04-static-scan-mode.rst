Static scan_mode
================

Gating each scan output with ``scan_mode`` (commit ``72a420d``, so that an
output never reads unknown after a functional reset) broke timing in the flow,
which leaves the test pins free (run ``final-l1-b``):

::

   eco: setup slow (extracted): WNS -4.794 ns, TNS -4.794 ns

``scan_mode`` had an input delay on ``clk``, and ``scan_out[7]`` an output
delay on ``apb_pclk``, so the path through the chain 7 gate was a crossing
that had to fit 3.478 ns in and 8.0 ns out into the 8.695 ns bound.
``scan_mode`` is a static pin, held by case analysis in both modes of the
sign-off, so it now takes no budget (commit ``52ce77b``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (slow, extracted)
     - hold (fast, extracted)
     - hold buffers
   * - ``final-l1-b``
     - ``72a420d``
     - -4.794 ns
     - +0.091 ns
     - 
   * - ``final-l1-c``
     - ``52ce77b``
     - +0.462 ns
     - +0.091 ns
     - 642
