RC correlation
==============

The requirements ask that, for routed nets over 100 um, the capacitance that
the flow's per-layer RC predicts lies within 10% of the sign-off extraction at
the median, and within 20% for nine nets in ten. ``make rc-correlation``
extracts the final layout with the sign-off command (``--only parasitics``),
sums each net's routed length per layer times the layer's capacitance, and
compares the two (``checks/rc_correlation.py``). The error is
(estimate - extracted) / extracted, so a positive error means that the flow
expects more load than the extraction finds. The check fails on the layouts of
runs ``rc-lef`` to ``rc-spacing`` below, so it is seen to fail.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - nets
     - median
     - 90th percentile
   * - ``rc-lef``
     - first outline
     - plate and edge terms of the technology LEF
     - 4,087
     - -38.1%
     - 50.9%
   * - ``rc-fit-54``
     - ``93a1316``
     - least-squares fit to the nominal extraction, times the kit's max/nom
       rule ratio (1.117)
     - 4,053
     - -6.3%
     - 27.2%
   * - ``rc-fit-via``
     - scratch
     - the same, with a capacitance per via
     - 4,053
     -
     - 24%
   * - ``rc-base``
     - ``c347b0e``
     - rebuild of the signed-off layout, for the breakdown below
     - 4,053
     - -6.3%
     - 27.2%
   * - ``rc-ports``
     - ``5426a52`` with the placement density of ``c00cf95``
     - port buffers beside their pins, placement spread evenly (density 0.42)
     - 4,680
     - -3.5%
     - 24.3%
   * - ``rc-spacing``
     - ``c00cf95``
     - and double spacing for nets whose global route exceeds 100 um
     - 5,048
     - +8.5%
     - 20.7%
   * - ``rc-layout``
     - ``bbcaabf``
     - and the Metal5 straps over the logic (record "Power grid")
     - 5,000
     - +7.5%
     - 19.0%
   * - ``rc-fit-slow``
     - ``884fbbc``
     - per-layer capacitance fitted to the slow extraction of ``rc-layout``
     - 5,015
     - -0.4%
     - 12.5%
   * - ``int-b70002a``
     - ``b70002a``
     - the same flow code with the stage timing and hand-off steps
     - 5,015
     - -0.4%
     - 12.5%

The first three rows changed only the constants, and none came under 24%.
The later rows change the layout first and the constants last.

Cause
-----

The breakdown of ``rc-base`` shows where the spread came from. Crowding is the
share of a net's straight wire that has another net's wire on the next track
of the same layer.

::

   split     group             nets  median_% p90_abs_%   fF/um_ext
   place     port net           106      29.3      54.1      0.1100
   place     pin-edge strip      97       0.1      28.9      0.1389
   place     logic band        3850      -6.9      26.4      0.1509
   crowding  0-5%              1042      12.2      32.2      0.1230
   crowding  5-25%             2293      -7.0      19.4      0.1521
   crowding  25-50%             670     -23.1      32.4      0.1847
   crowding  50-100%             48     -35.6      46.2      0.2205

No net of that layout runs mainly over an SRAM or in a macro channel. The
extracted capacitance per micron rises from 0.123 to 0.221 fF/um with
crowding, because the coupling to the next track adds to the wire's own
capacitance. Lone wires come out below the estimate and crowded buses above
it, which is the usual picture. The earlier version of this record gave the
signs of the port nets and the buses the other way round. Wires on the layers
above and below add a smaller spread of their own, which a scratch analysis
of ``rc-base`` showed and the check does not split out.

The 106 port nets were long lone wires because legalization had left the port
buffers a median 83 um (up to 243 um) inside the core, where the interpolator's
capture flops fill the west edge. Global placement at a density of 0.55 also
packed the logic into clusters with empty land between them, so that wires
crossed both crowded and empty ground.

The corner and the nets were checked as well. The sign-off extracts with the
same rule file as the flow (IHP_rcx_patterns.rules) and writes its slow corner
as the nominal values times 1.12 (``*C_UNIT 1.12 PF``). The flow's estimate
was the nominal fit times 1.117, which is 0.3% low and no cause of the spread.
The check pairs the DEF's nets with the SPEF's by name and fails when a long
net is missing. The SRAMs block Metal1 to Metal4, so only Metal5 runs over
them. The two nets of ``rc-fit-slow`` that run mainly there extract at 0.104
fF/um, the lowest of any group, which fits an extraction that sees no metal
under them. The SRAMs' internal wiring is not in the extraction, which was
not tested further. The port pins are 0.72 x 0.20 um shapes and add nothing
that shows in the figures.

Fix
---

- Each port buffer is placed in the core row beside its pin and held FIRM
  (``flow/scan_stitch.tcl``). No port net is longer than 100 um now, where
  there were 106.
- Global placement spreads the cells at the logic band's own density of 0.42
  (``flow/settings.tcl``).
- Every net whose global route is longer than 100 um gets a rule of double
  spacing for the detailed router (``flow/route_global.tcl``). The rule is set
  after global routing, because the global router counted each such wire as
  several tracks and overflowed by 11,423 tracks when it saw the rule. Set
  after it, no track is over and the detailed router leaves no violation.
- The per-layer capacitance is fitted by least squares, by relative error, to
  the sign-off's slow extraction of ``rc-layout`` directly, the corner at which
  the check compares (``flow/tech/make_tech.py``). ``rc-fit-slow`` is the
  first layout built with those values, so its figures are not the fit's own.

``rc-fit-slow`` by layer (nets with 60% or more of their wire on the layer) and
by group::

   layer       wire_um   flow_fF/um    fit_fF/um   nets  median_% p90_abs_%
   Metal1        47728       0.1301       0.1291      4       3.7       8.5
   Metal2       178986       0.1401       0.1381     83       3.9      13.6
   Metal3       283555       0.1254       0.1270    338       0.8      13.1
   Metal4       340131       0.1240       0.1244    474       0.2      13.7
   Metal5       353585       0.1170       0.1170    482       1.8      12.3

   split     group             nets  median_% p90_abs_%   fF/um_ext
   place     over an SRAM         2      14.7      20.8      0.1038
   place     pin-edge strip     108       4.6      11.6      0.1181
   place     logic band        4905      -0.6      12.6      0.1270
   crowding  0-5%              4890      -0.2      11.9      0.1265
   crowding  5-25%              122     -16.0      24.1      0.1527
   crowding  25-50%               3     -31.6      34.7      0.1875
   rc_correlation: 5015 nets, median error -0.4% (limit 10%),
                   90th-percentile absolute error 12.5% (limit 20%)

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc-base``
     - ``int-b70002a``
   * - routed wire
     - 1,565,000 um
     - 1,846,000 um
   * - detailed routing time
     - 10 s
     - 221 s
   * - setup, slow corner, flow extraction
     - +1.137 ns
     - +1.028 ns
   * - hold, fast corner
     - +0.085 ns
     - +0.082 ns
   * - global-route usage
     - 19.8%
     - 22.2%

The spread placement and the detours around spaced nets add 18% of wire. The
largest detour seen is a long APB read net that the global route takes at
389 um and the detailed router at 661 um, which sets the route_global stage
margin (record "Stage setup margins").

Not done
--------

Resistance was not correlated. The fit rests on one layout and must be redone
when the routing rules, the routing layers or the kit's rules change.
