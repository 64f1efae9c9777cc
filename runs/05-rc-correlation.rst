RC correlation
==============

The requirements ask that, for routed nets over 100 um, the capacitance that
the flow's per-layer RC predicts lies within 10% of the sign-off extraction at
the median, and within 20% for nine nets in ten. ``make rc-correlation``
extracts the final layout with the sign-off command (``--only parasitics``),
sums each net's routed length per layer times the layer's capacitance, and
compares the two (``checks/rc_correlation.py``).

Three attempts were made, on the one-lane layout (``rc-lef`` on the first
outline, the others on the 54% outline):

.. list-table::
   :header-rows: 1

   * - run
     - per-layer capacitance
     - nets
     - median error
     - 90th percentile
   * - ``rc-lef``
     - plate and edge terms of the technology LEF
     - 4,087
     - -38.1%
     - 50.9%
   * - ``rc-fit-54``
     - least-squares fit to the nominal extraction, times the kit's max/nom
       rule ratio (1.117)
     - 4,053
     - -6.3%
     - 27.2%
   * - ``rc-fit-via``
     - the same, with a capacitance per via added (scratch only)
     - 4,053
     - 
     - 24%

The LEF leaves out coupling to neighbouring wires, about a third of a routed
wire's load, which the fit restores. The remaining spread is not per layer:
the extracted capacitance per um runs from 0.107 to 0.201 fF/um between the
5th and 95th percentiles on the same layer, with isolated port nets 60 to 68%
above the estimate and nets in dense buses up to 47% below it. No single
constant per layer brings the 90th percentile under 26% on any layout
measured, so the item stays open in ``signoff/pending`` with the ``rc-fit-54``
figures, which the flow uses.

::

   Layer   Flow fF/um  Nets  Median  90th pct
   Metal2  0.150        233  +1.8%   22.7%
   Metal3  0.151        889  -3.0%   28.9%
   Metal4  0.134        488  -7.1%   30.4%
   Metal5  0.115        417  -5.2%   27.6%
   All                 4053  -6.3%   27.2%

The fit also moved the route estimate of setup closer to extraction: from
1.463 to 0.789 ns (0.67 ns optimistic) with the LEF values, to 1.297 to
1.137 ns (0.16 ns) with the fit, on two floorplans. Resistance was not
correlated.
