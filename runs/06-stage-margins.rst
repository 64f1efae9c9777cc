Stage setup margins
===================

Each placed stage writes every endpoint's setup slack at the slow corner
(``endpoint_slack.csv``), and ``make stage-margins`` compares each stage with
the extracted timing of the routed layout (the finish stage). A stage's
written margin, in ``flow/stage_margins.csv``, is the most that any endpoint
may lose between that stage and the extracted timing. The margins are the
worst loss of two runs (``rc-fit-45`` on the first outline and
``rc-fit-54`` on the 54% outline, both with the fitted wire capacitance) plus a quarter,
rounded up.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - worst loss, ``rc-fit-45``
     - worst loss, ``rc-fit-54``
     - where
   * - place_global
     - 2.9 ns
     - 2.278 ns
     - 1.469 ns
     - scan enable pins
   * - place_detail
     - 3.3 ns
     - 2.573 ns
     - 1.384 ns
     - scan data pins
   * - cts
     - 0.6 ns
     - 0.370 ns
     - 0.470 ns
     - output stage scan enable, averager phase registers
   * - route_global
     - 1.0 ns
     - 0.772 ns
     - 0.512 ns
     - averager phase registers
   * - route_detail
     - 1.0 ns
     - 0.772 ns
     - 0.512 ns
     - as route_global

The placement margins are large because clocks are ideal there and the hold
buffers that the tree stage adds on shift paths land on the scan pins; the
functional paths lose far less. The margins rest on two runs, and
route_detail times on the global-route estimate, so it loses what
route_global loses. With a margin of 0.2 ns at cts the check failed with 267
endpoints over.
