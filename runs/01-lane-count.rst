First synthesis and the lane count
==================================

The first synthesis of the whole RTL, at both lane counts, decides
``CHIP_LANES``. The specification plans about 32,000 cells and accepts one or
two lanes after trial synthesis.

The first counts came from the trial netlist at two lanes (run ``trial-l2``,
the RTL of commit ``aa28b66`` with the APB register file still being written)
and were repeated on the complete RTL of commit ``52ce77b`` (run
``count-52ce77b``, ``make synth`` with ``CHIP_LANES=1`` and ``CHIP_LANES=2``).
Buffers are ``sg13g2_buf_*`` cells.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - cells
     - without buffers
     - flip-flops
   * - ``trial-l2``
     - 2
     - 38,933
     - 37,463
     - 4,142
   * - ``trial-l2``
     - 1
     - 28,164
     - 26,880
     - 3,355
   * - ``count-52ce77b``
     - 2
     - 38,337
     - 36,858
     - 4,145
   * - ``count-52ce77b``
     - 1
     - 27,732
     - 26,652
     - 3,356

At the first synthesis one lane came nearer 32,000 on both counts (3,836 and
5,120 cells away, against 6,933 and 5,463), so the block is built with
``CHIP_LANES = 1``. On the complete RTL the total still favours one lane
(4,268 against 6,337 away), while the count without buffers is now slightly
nearer at two lanes (5,348 against 4,858 away). The decision rests on the
first synthesis, as planned, and is not reopened for a difference of 490 cells
in an estimate.

By unit, at one lane (``count-52ce77b``): averager 10,573, canceller lane
7,704, estimator 3,972, correlator 1,737, APB register file 1,248, despreader
962, output stage 787, input stage 711. The averager is 17% over its planned
9,000 cells, mostly in flip-flops (phase table 512, accumulators 216, store
read and write registers 256), and the estimator 32% over its 3,000, from the
product register and a second result register that keeps pending
coefficients while a later solve runs.
