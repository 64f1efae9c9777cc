XPIC block specification
========================

The cross-polar interference canceller (XPIC) sits between the timing-recovery
interpolator and the repetition combiner of the terminal demodulator. It
despreads the chips of both polarizations, estimates the coupling between them
from the Walsh-Hadamard spread frame headers, and subtracts the estimated
cross-polar part from each despread symbol. The block is built in IHP SG13G2
at 115 MHz as one flat level, ``xpic``.

What is seen at the ports and registers is specified in the interface
specification.

Sizing
------

The parameter ``CHIP_LANES`` (written L below) sets the number of chip lanes,
1 or 2. Each lane carries one chip of each polarization per cycle, so the
block takes L chips per polarization per cycle at 115 MHz.

.. list-table:: Rates for both lane counts
   :header-rows: 1

   * - figure
     - L = 2
     - L = 1
   * - chips per polarization per beat
     - 2
     - 1
   * - header length (1,024 chips)
     - 512 cycles
     - 1,024 cycles
   * - one 64-chip segment
     - 32 cycles
     - 64 cycles
   * - pilot store reads during a header
     - one every 4 cycles
     - one every 8 cycles
   * - segment store writes during a header
     - one to each store every 32 cycles
     - one to each store every 64 cycles
   * - beats per symbol at spreading factor 1, 2, 4
     - 1/2, 1, 2
     - 1, 2, 4
   * - averager pass
     - 2,048 read cycles
     - 2,048 read cycles
   * - frame that gives an estimate, with its pair during the header
     - at least 2,700 cycles
     - at least 3,200 cycles

The block is built with L = 1, the value whose first synthesis came nearest
the planned 32,000 cells: 28,164 cells at one lane against 38,933 at two (run
record "First synthesis and the lane count").

Data path
---------

Every accepted beat passes one in-order pipeline:

1. The capture register loads every cycle from the pins, because the input
   budget leaves about 2.2 ns for the input buffer and the wire.
2. The input skid buffer holds three beats. It is bypassed when empty.
3. The despreader multiplies every chip of both polarizations by one
   programmed ±1 code and sums the chips of a symbol, within a beat (lane sum)
   and over up to four beats (beat accumulator).
4. Each canceller lane multiplies in one stage and rounds and saturates in the
   next.
5. The output register and the output skid buffer of three entries drive the
   combiner port.

The latency from the edge that accepts a symbol's last chip to the edge after
which ``m_axis_tvalid`` is first high with the symbol is at most 8 cycles,
with ``m_axis_tready`` high.

Flow control
~~~~~~~~~~~~

Each skid buffer holds the two beats that are still in flight after a stop,
and one spare. ``s_axis_tready`` and the pipeline's advance signal are
flip-flops loaded from the next-state fill of their buffers, never from the
fill register, so no beat is lost when the combiner stalls for any number of
cycles. ``m_axis_tready`` drives only the output skid buffer. The block passes
every symbol that it produces to the combiner, and loses or repeats none under
any pattern of ready.

Despreading
~~~~~~~~~~~

The chips of a frame are numbered n = 0, 1, 2, ... from the first chip of the
beat that carries the start of frame. Within a beat, lane 0 carries the
earlier chip. Symbol k of the frame, for spreading factor S (1, 2 or 4) and
code register bits c[3:0], is

.. math::

   x[k] = \sum_{i=0}^{S-1} (-1)^{c_i} \, \mathrm{chip}[kS + i]

computed for I and Q of both polarizations. A sum of four chips of 10 bits
reaches +2,048, so the despreader keeps 13 bits. Both polarizations take the
same code, since a different code on one polarization would cancel the
coupling before the canceller sees it.

Cancellation
~~~~~~~~~~~~

Each lane computes, from the despread pair (x0, x1) of one symbol and the
coefficients w0 and w1 (16-bit Q2.14, complex):

.. math::

   y_0 = x_0 - w_0 x_1, \qquad y_1 = x_1 - w_1 x_0

The products keep full width. The result is formed as
``x * 2^14 - w * x_other`` and rounded by adding 2^13 and shifting right by
14 bits (arithmetic). It is then saturated to 12 bits, [-2,048, 2,047], for
each of I and Q.

Release 1.1 counts the symbols that saturation changes. A component is
clipped when its rounded value lies outside [-2,048, 2,047] and saturation
replaces it. A value that rounds to exactly -2,048 or 2,047 is not clipped.
The result stage registers, beside y, a flag that is set when any of the four
components of the symbol is clipped. The flag is clocked by the lane's gated
clock like y, so it stays with its symbol while the lane is stopped. When the
output register loads, the flags of the lanes that hold a symbol (up to L a
cycle) are added to the ``SATURATED`` count, which stops at 65,535. This
point lies ahead of the port, and the count leads the combiner by the beats
that the output stage holds, at most 4 beats or 4L symbols. It is not moved to
the port, because ``m_axis_tready`` drives only the output skid buffer
(section Flow control).

Estimation
----------

Frame header
~~~~~~~~~~~~

The first 1,024 chips of each polarization in a frame are its header, 16
segments of 64 chips. Each polarization's header is its pilot sequence of the
frame's header variant (``s_axis_tuser``), QPSK chips of ±1 ± j.

Correlator
~~~~~~~~~~

For each segment g and each pair of received polarization p and pilot q, the
correlator forms

.. math::

   C_{pq}(g) = \sum_{n=64g}^{64g+63} x_p[n] \, \overline{P_q[n]}

With P = a + jb: real part I·a + Q·b, imaginary part Q·a - I·b. The sums reach
±65,536 and are kept in 18 bits. The stored value is bits 17 to 2, rounded:
``(sum + 2) >> 2`` (arithmetic), then saturated to 16 bits. The four terms go
to the four segment stores, term t = 2p + q, at address {slot, segment}:
real part in bits 15 to 0, imaginary part in bits 31 to 16.

The correlator taps the chips after the input skid buffer, so it sees each
accepted chip exactly once, and delays them by the pilot store's read latency,
since the header variant is known only at the start of frame. It reads one
pilot word of 8 chips from each pilot store every 8/L cycles.

Frame slots
~~~~~~~~~~~

Frames take the 32 slots of the segment stores in turn. The slot counter
resets to 0 and advances at every start of frame of an enabled frame, so the
first frame after a reset or after enabling takes slot 0. The slot-valid mask
holds one bit a slot:

- A slot's bit is cleared when its header starts.
- It is set once all 16 of its segments are written and its carrier-recovery
  words have arrived, unless a pilot write was carried out since its start of
  frame.
- It stays clear if the next start of frame comes first.
- The whole mask is cleared by enabling the block and by every pilot store
  write.

Carrier-recovery words
~~~~~~~~~~~~~~~~~~~~~~

The frame phase θ and the Doppler phase Δ (per segment) are unsigned 16-bit
angles, 2^16 being a full turn. The words for frame f are those that arrive
from its start of frame until its averager pass starts, the latest winning.
Words that arrive after the pass starts, and before the next start of frame,
are ignored. θ is kept for each slot in a table of 32 words. Δ is latched when
the pass starts.

Averager
~~~~~~~~

The pass for frame f starts when f's header has ended and its words have
arrived. It latches Δ and the slot-valid mask, with the frame's own slot
already set, then reads all 512 entries of
the four segment stores in order of slot and segment, one store per cycle
(terms 0, 1, 2, 3 of entry (slot, segment) in consecutive cycles), 2,048
cycles in all. One phasor for the angle φ = θ(slot) + g·Δ (modulo 2^16)
serves the four terms of entry (slot, g). Entries of slots that are not valid
add nothing.

The phasor comes from a quarter-wave table of 256 words:

.. math::

   T[k] = \mathrm{round}(32767 \sin((2k + 1)\pi / 1024)), \quad k = 0 \ldots 255

With quadrant Q = φ[15:14] and index k = φ[13:6]:

.. list-table::
   :header-rows: 1

   * - Q
     - cos φ
     - sin φ
   * - 0
     - T[255 - k]
     - T[k]
   * - 1
     - -T[k]
     - T[255 - k]
   * - 2
     - -T[255 - k]
     - -T[k]
   * - 3
     - T[k]
     - -T[255 - k]

Each term C = Cr + jCi is derotated on one shared complex 16 x 16 multiplier:

.. math::

   D_r = (C_r \cos\phi + C_i \sin\phi + 2^{14}) \gg 15, \quad
   D_i = (C_i \cos\phi - C_r \sin\phi + 2^{14}) \gg 15

D fits in 18 bits. The four accumulators h00, h01, h10 and h11 (term t = 2p + q)
hold 27 bits each for I and Q, and sum D over the valid entries. A pass is
abandoned, and counted, if the next start of frame arrives before it ends.

Estimator
~~~~~~~~~

At the end of a pass the estimator checks its guards: the number of valid
slots latched at the pass start must be at least ``MIN_SLOTS``, and both
``|h00|^2 >> 22`` and ``|h11|^2 >> 22`` must exceed ``FLOOR``. If a guard
fails, the coefficients stay as they were and the skip counter counts it.
Otherwise it solves, one product at a time,

.. math::

   w_0 = h_{01} / h_{11}, \qquad w_1 = h_{10} / h_{00}

as a = num, b = den: ``w = a conj(b) / |b|^2``. Each part is
``sign * floor(|part| * 2^14 / |b|^2 + 1/2)``, saturated to [-32,768, 32,767]
(Q2.14). The solve ends within 150 cycles of the pass end. The new
coefficients are then pending, and take effect at the first start of frame
that reaches the canceller's multiply stage after the solve ends, for both
lanes at once. From release 2.1, a start of frame whose configuration has
``HOLD`` set discards them instead (section Coefficient hold (release 2.1)).
The coefficients reset to 0, so the canceller passes despread symbols
unchanged (only rounded and saturated) until the first estimate.

Enabling and disabling
~~~~~~~~~~~~~~~~~~~~~~

The configuration (``CTRL``, ``CODE``, ``MIN_SLOTS``, ``FLOOR``) is applied at
a start of frame, and holds for that frame. A frame of a disabled block is
despread and passed with zero coefficients. It is not correlated, no pass or
solve runs for it, and carrier-recovery words are ignored. When the first
disabled frame's start reaches the multiply stage, the active and pending
coefficients clear to 0, and any pass or solve still running is cancelled.
The cancelled pass counts in ``ABANDONED``. The first enabled frame clears the slot-valid mask and takes slot 0.

A pilot store write cancels any running pass and solve, and any pending
coefficients. The coefficients in use stay.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_pilot0``, ``u_pilot1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - pilot chips of polarization 0 and 1: 4 variants x 128 words of 8 chips
   * - ``g_segment[0].u_segment`` to ``g_segment[3].u_segment``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - term t: 32 slots x 16 segments of complex sums

Pilot word ``variant * 128 + n / 8`` holds chip n of the header in bits
2j + 1 and 2j, with j = n mod 8: bit 2j gives the sign of I and bit 2j + 1 the
sign of Q (0 is +1, 1 is -1).

Each macro has one port. The correlator has priority on both kinds of store.
An APB access to the pilot stores waits for a free cycle with ``apb_pready``
low, and the correlator copies its pilot word out of the read register in the
cycle after its own read, so that an APB read cannot overwrite it. The
averager reads the segment stores only after the header, so the two never
meet there except when a pass is abandoned, and then the correlator wins.

The SRAM's clock-to-output is 6.45 ns at the slow corner, so every ``A_DOUT``
goes straight to a flip-flop at the macro's pin edge. Address, data and
enables come from flip-flops. ``A_DLY`` is tied to 1, the BIST inputs to 0 and
``A_BM`` to all ones. ``A_MEN`` is held low while ``scan_mode`` is high, so
that a scan test does not write the stores. Holding it low only while
``scan_en`` is high was not enough, because the first edge after shift then
ran on shifted enables and could write one word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - in ``shift``
     - drives
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - data path, estimation, SRAMs, core side of the crossings
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB register file

The clocks are asynchronous to each other. Uncertainty is 0.26 ns for setup
and 0.05 ns for hold.

Each reset pin passes a two-flop synchronizer in its own domain, and the logic
takes reset at clock edges. The handshake flip-flops at each port
(``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``) take reset one edge
ahead of the logic behind them, so no ready or valid changes between edges and
no port accepts a transfer while the logic behind it is in reset. Once the
core reset is sampled, it is held for 8 ``clk`` cycles more than the
synchronizer sees the pin low, so for at least 9 cycles (78.3 ns at 115 MHz,
66.7 ns at 135 MHz). The APB side synchronizes this held reset, and it sees
every core reset if the ``apb_pclk`` period is shorter than 9 ``clk`` periods
(integration notes, section Clocks). The APB reset is held likewise, for at
least 3 ``apb_pclk`` cycles. In ``shift`` the synchronizers
are bypassed by ``scan_mode`` and the reset pins act directly.

Clock gates (``sg13g2_slgcp_1`` behind ``xpic_clock_gate``, with ``scan_en`` as
test enable) stop the averager's pass data path and the estimator while idle,
and each canceller lane while it holds no valid symbol. Each enable comes from
ungated flip-flops ahead of the gated stage. The coefficient registers, the
phase table, Δ, the slot-valid mask, the handshake flags and the SRAMs stay on
the free-running clock.

Crossings
~~~~~~~~~

Every multi-bit crossing is a qualified handshake: the source holds the data
in a register of its own domain and raises a request, which the destination
sees through a two-flop synchronizer. There are two:

- the configuration transfer, from the APB registers to the core's copy;
- the core access, by which an APB access to a pilot store, a status counter
  or a coefficient is carried out in the core domain.

Each side sees the other's reset through a synchronizer. While the other side
is in reset, a side aborts its pending request and holds its handshake
detector. After its own reset, it follows the synchronizer for two cycles
before it takes a request. An aborted access is never carried out later.
Holding registers carry no reset. In releases 1.2, 2.4 and 3.2 the APB side
also sees the ``rst_n`` pin through a synchronizer of its own, so that a core access set up
while the core's held reset ends waits instead of being refused (interface
specification, section Resets).

Scan
~~~~

Full scan in eight chains, stitched by location after global placement.
Chains 0 to 6 hold the core domain and chain 7 the APB domain, so no chain
crosses clocks and no lockup latch is needed. No chain ends on a
synchronizer's first stage. ``scan_en`` drives the scan-enable tree and the
clock gates' test enable. Both resets must follow a scan test, asserted
before ``scan_mode`` falls (interface specification, section Ports).

Floorplan
---------

The die is a rectangle of 1.5 : 1 at 54% utilization, counted as standard
cells (no fill or decap) and macros over the core area. The outline was fixed
at RTL freeze from the first full pass at one lane (run ``final-l1-d``), which
measured 491,539 um² of standard cells, with scan, clock tree, hold buffers
and repair, and 409,498 um² of SRAMs:

- core area at 54%: (491,539 + 409,498) / 0.54 = 1,668,587 um²;
- at 1.5 : 1: 1,582.0 x 1,054.6 um, taken to whole sites of 0.48 um and rows
  of 3.78 um as 3,296 sites by 279 rows, 1,582.08 x 1,054.62 um
  (1,668,493 um²);
- die: 59 sites (28.32 um) and 5 rows (18.90 um) on each side, which keep the
  core corner on the site and track grid, so 1,638.72 x 1,092.42 um
  (1,790,170 um², 1.5001 : 1).

The macros stand in two rows along the core's north and south edges, flush
with the edges and starting at the west edge, with 40 um channels between
them. The north row holds ``u_pilot0``, ``g_segment[0].u_segment`` and ``g_segment[1].u_segment`` in R0,
so that their pins face south into the core. The south row holds
``u_pilot1``, ``g_segment[2].u_segment`` and ``g_segment[3].u_segment``, mirrored (MX), so that their
pins face north. The rows end near x = 1,150 um, and the east third of the
die is free of macros. A strip of 20 um along each pin edge is kept for the
read flip-flops and hold buffers.

The logic band follows the data from west to east: input stage on the west
edge, despreader and correlator beside the pilot stores, averager between the
segment stores' pin edges, estimator east of it, canceller lanes spanning to
the east edge, and the output stage by the combiner pins. The APB register
file sits in the north-east corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_axis_*``, centred in the logic band, in bit order
   * - east
     - ``m_axis_*``, centred in the logic band, in bit order
   * - north
     - ``cr_*``, ``apb_*``, ``clk``, ``apb_pclk``, the resets, in the
       macro-free east part
   * - south
     - ``scan_*``, in the macro-free east part

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
over the logic and over each SRAM's Metal4 supply pins, TopMetal1 straps, and
TopMetal2 straps, which are the block's supply pins. Static IR drop stays
within 3% on each rail, of which the block takes 1% (12 mV), so that the
chip's grid and package keep 2%.

The grid is sized at the peak current density of the workload rather than the
mean. The workload draws 20.9 mW at 1.2 V (run ``rc-layout``), 17.4 mA, and
its densest 60 um window draws 60.8 mW/mm² (run ``rc-base``, from the
sign-off's power per instance), so J = 5.07e-5 mA/um². At that density the
parts of the path from a cell to a TopMetal2 pin drop as follows.

.. list-table::
   :header-rows: 1

   * - part
     - size
     - what sets it
     - current at peak
     - drop at peak
   * - Metal1 rail
     - 0.44 um, 0.307 ohm/um, every row
     - the cells' own rail
     - 3.8e-4 mA/um, 0.012 mA at a feed (limit 0.44 mA)
     - 0.05 mV between straps 60 um apart
   * - stack from rail to TopMetal1
     - 5 cuts a level, about 18 ohm
     - the rail's width under a 2.2 um strap
     - 0.023 mA, 0.005 mA a cut (limit 0.4 mA)
     - 0.41 mV
   * - Metal5 strap
     - 1.2 um, a pair every 60.48 um
     - the Metal5 tracks that it takes
     - below 0.02 mA (limit 2.4 mA)
     - under 0.01 mV
   * - TopMetal1 strap
     - 2.2 um every 60 um
     - one column of TopVia2 cuts
     - 3.0e-3 mA/um (limit 33 mA)
     - 0.01 mV between TopMetal2 straps
   * - TopMetal2 strap
     - 5.0 um every 60 um
     - two TopVia2 cuts at each crossing, and the chip's connection
     - fed from the chip
     -

The sum, about 0.5 mV, is far under the 12 mV share, and every current is
below a tenth of the kit's limit, so neither the drop nor the current density
binds. The pitches are set instead by the signal tracks and by the chip. A
Metal5 strap of 1.2 um with its spacing takes 4 of the 0.42 um tracks, so a
pair every 60.48 um (16 rows) takes 8 of 144 tracks, 5.6% of Metal5 over the
logic, where global routing used 12.6% of Metal5 (run ``rc-base``). The width
stays below the 1.4 um at which the kit asks for two cuts in every via, so
single-cut stacks can join each strap to the rail under it every 4.8 um
(every tenth Metal2 track), and vertical wires pass between the stacks. A
strap over the SRAMs is 2.0 um every 20 um, to cross each SRAM's Metal4 supply
pins. TopMetal1 and TopMetal2 keep 60 um, so that rails are fed every 60 um
and the chip can join a regular grid. The measured drop is 1.03 mV (0.086%)
at the workload (run ``rc-layout``), against 1.08 mV (0.090%) before the Metal5
straps over the logic (run ``rc-base``).

Two-lane derivative
-------------------

The derivative of release 2.0 is the same design at L = 2, with the function
of release 1.1, on an outline of its own and with spare cells for later
metal-only changes. It takes a beat of the interpolator in every cycle, 230
Mchip/s for each polarization, and its rates are those of the L = 2 column of
the table in section Sizing. Its sources are the released RTL, testbench,
model and cases with the release 1.1 patches and its own applied to a copy,
and its sign-off configuration is ``signoff/xpic_l2.toml``. Releases 1.0 and
1.1 are unchanged.

.. list-table::
   :header-rows: 1

   * - port
     - width at L = 2
   * - ``s_axis_tdata``
     - 80
   * - ``m_axis_tdata``
     - 96
   * - ``m_axis_tkeep``
     - 12

Clocks, modes, resets, port budgets and SRAMs are those of one lane.

Outline
~~~~~~~

The outline follows the rule of section Floorplan from the derivative's first
full pass (run ``l2-pass1-b8a6fe0``), which measured 672,121 um² of standard
cells, spares, scan, clock tree, hold buffers and repair included, and
409,498 um² of SRAMs:

- core area at 54%: (672,121 + 409,498) / 0.54 = 2,002,998 um²;
- at 1.5 : 1: 1,733.3 x 1,155.6 um, taken to whole sites and rows as 3,611
  sites by 306 rows, 1,733.28 x 1,156.68 um (2,004,851 um², 1.4985 : 1);
- die: the margins of one lane, 28.32 um and 18.90 um on each side, so
  1,789.92 x 1,194.48 um (2,138,024 um²).

The first pass ran on the plan's estimate of 3,642 sites by 308 rows. The
outline above is kept for every later run of the derivative.

Floorplan
~~~~~~~~~

The macro rows are those of one lane, so they still end at x = 1,178.88 um
and the macro-free east part is about 555 um wide. The interpolator pins stay
in bit order on the west edge and the combiner pins on the east edge, each
group centred in the logic band. Each lane's bits (``s_axis_tdata`` 39 to 0
for lane 0, and on the east edge ``m_axis_tdata`` 47 to 0 with
``m_axis_tkeep`` 5 to 0) lie together south of the sideband pins
(``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tuser``,
``m_axis_tvalid``, ``m_axis_tready``), and lane 1's bits north of them.

The despreader adds both lanes' chips for spreading factors 2 and 4, so the
lanes meet there. From its output on, each canceller lane keeps a stripe of
the logic band: lane 0 along the south pin-edge strips and lane 1 along the
north ones, from 240 um east of the core's west edge to its east edge. A lane
is taken as its own registers and the logic that feeds only them, about 7,500
cells and 86,000 um² each, and its stripe is as tall as that area needs at a
density of 0.5 (about 117 um). The stripes are fences for global placement
alone, and are removed before the spare cells go in, so that legalization,
the clock tree and repair can use every row. The averager's data path and
the estimator keep the middle of the band between the stripes. In the layout
of run ``l2-46f884d``, global placement put the phase table and the
carrier-recovery words in the macro-free part north of the band, by the
carrier-recovery pins, and the averager's accumulators (208 flip-flops) in
the part south of it, by the estimator. The APB side of the register file
sits in the north-east corner by its pins, and its core side in the band.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic change be made in Metal1 to Metal5 and their
vias alone. They are placed after global placement, one group in each tile of
a grid of 12 by 8 tiles (144.4 x 144.6 um) that holds standard-cell rows
outside the pin-edge strips, at the free row place nearest the tile's middle.
Tiles over the macros get a group only where a channel between macros gives
rows. Every logic cell then has a group within 150 um along the routes.

.. list-table:: Content of one group
   :header-rows: 1

   * - cells
     - use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
       ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - the most used gate of each kind in the netlist
   * - ``sg13g2_buf_8``
     - a strong buffer
   * - two ``sg13g2_sdfrbp_1``
     - scan flip-flops with asynchronous reset
   * - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - ties, at most eight loads each

A group is 246.8 um². The 88 groups take 21,715 um², 3.2% of the standard-cell
area, and count in the utilization. Names begin with ``spare_N_``, where N is
the group.

Gate inputs and flip-flop data inputs are tied low and the flip-flops' resets
high. Gates and ties are dont-touch, so repair leaves them, while the
flip-flops stay free for the tree builder. Each spare flip-flop takes the
clock of its place from the tree's root net before the tree is built, so the
tree balances it like every other sink. The groups in the tiles that hold the
most APB flip-flops (at least four, and every tile where they outnumber the
core's) take ``apb_pclk``, and the others ``clk``. The spare flip-flops take
their scan enable from the nearest functional flip-flop, and they are
stitched into the chains of their clock by location like every other
flip-flop, so that a used spare needs only its data input rewired.

.. list-table:: Spares by clock
   :header-rows: 1

   * - clock
     - groups
     - flip-flops
     - area
   * - ``clk``
     - 83
     - 166
     - 20,481 um²
   * - ``apb_pclk``
     - 5
     - 10
     - 1,234 um²

A metal-only change rewires spares in Metal1 to Metal5 and their vias. Every
cell, its place, the fill and the TopMetal1 and TopMetal2 grid stay as they
were. The router moves neighbouring wires to clear the spacing of new routes,
so the change is routed with every other net held as fixed wiring, and its
configuration bounds the nets rerouted.

Scan
~~~~

The derivative has 4,163 functional flip-flops, 188 of them in the APB
domain, and 176 spare flip-flops. Chains 0 to 6 hold the 3,975 functional and
166 spare flip-flops of the core domain, 591 or 592 each, and chain 7 the 188
APB flip-flops and the 10 spare ones, 198 in all.

Coefficient hold (release 2.1)
------------------------------

Release 2.1 is release 2.0 with one more configuration bit, ``CTRL`` bit 1
``HOLD``. At every start of frame whose configuration has it set, the
coefficients in use are kept and the pending ones are discarded, so that the
terminal's software can freeze the cancellation across a beam or satellite
handover, where a frame's header estimate would mix two links. The interface
specification gives the behaviour at the registers (sections Register map,
Resets and Where requests meet). The change is made in the metal layers of
release 2.0's routed layout, so the ports, pins, outline, cells, clock trees,
scan chains and supply grid of release 2.0 stay. Its sources are those of
release 2.0 with the change's own patch applied after the released ones, and
its sign-off configuration is ``signoff/xpic_l2_metal.toml``.

Function
~~~~~~~~

``HOLD`` travels beside ``ENABLE`` through registers of the same depth, so the
600 ns rule of the configuration is unchanged.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - loaded
     - reset
   * - ``reg_hold``
     - ``apb_pclk``
     - by a write of ``CTRL``, from bit 1 of the write data
     - APB reset, to 0
   * - ``config_hold[43]``
     - ``apb_pclk``
     - with the rest of the held configuration, before each transfer
     - none
   * - ``cfg_hold``
     - ``clk``
     - with the core's copy, when the transfer's request is taken
     - core reset, to 0
   * - ``copy_hold``
     - ``clk``
     - in every cycle, from ``cfg_hold``
     - none
   * - ``frame_hold``
     - ``clk``
     - at every start of frame, with ``frame_enable``
     - core reset, to 0

``CTRL`` reads ``reg_hold`` back in bit 1. The despreader passes
``frame_hold`` to the estimator as ``sym_sof_hold``, beside
``sym_sof_enable``.

The estimator loads the pending coefficients into ``w0`` and ``w1`` on
``sym_sof_load && pending && !sym_sof_hold && !cancel``. The zeroing at a
disabled frame's start keeps priority over this take. As in release 2.0,
every start of frame clears ``pending``, held or not, unless a solve ends in
the same cycle. A solve that ended before a held start is therefore discarded
there, and one that ends in the held start's cycle stays pending for the next
start of frame. The correlator, the averager, the guards and the counters do
not see the bit.

The hold term is joined to ``pending`` (``take_ready``) and not to
``sym_sof_load``. ``pending`` and ``frame_hold`` are flip-flop outputs and
settle early in the cycle. ``sym_sof_load`` arrives late, from the output
stage's advance through the despreader, and selects all 64 coefficient
flip-flops. These hold the endpoint that came closest to its stage margin in
release 2.0, ``u_estimator/w1[6]`` with 1.317 ns lost at global route in
``shift`` against 1.4 ns (calibration tables, section Stage setup margins),
and a spare gate up to 150 um away on the late input would add its delay to
that path. Synthesis may have folded the take condition into the 64 cones, so
the netlist is read first for a single net that carries it. Where there is
none, further spare gates build the cut. The change list of the release names
the net.

Metal-only change
~~~~~~~~~~~~~~~~~

The change alters Metal1 to Metal5 and Via1 to Via4 alone. Every base layer,
the contacts, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay, so a product
already in masks needs new metal masks only. No cell is added, removed,
resized or moved. The new logic takes five flip-flops and 15 gates from seven
of release 2.0's spare groups (section Spare cells):

.. list-table::
   :header-rows: 1

   * - logic
     - spare cells
   * - ``reg_hold``, ``config_hold[43]``
     - two ``apb_pclk`` flip-flops of the groups over the APB register file
   * - ``cfg_hold``, ``copy_hold``, ``frame_hold``
     - three ``clk`` flip-flops
   * - load enables
     - four multiplexers
   * - synchronous resets
     - a multiplexer with its input tied low, or a NOR gate on the active-high
       reset, five gates in all
   * - read-back of ``CTRL`` bit 1
     - five gates, which decode word 0 from the address and add
       ``reg_hold`` to the read data of bit 1
   * - hold term of the take condition
     - an inverter and an AND-OR-invert gate beside ``pending``

The change list (``eco/hold/changes.csv``) gives, for each pin that moves,
the RTL line that it builds, the spare group and cell, and the loads of its
net before and after. The metal-only stage fails when the layout disagrees
with it. No spare buffer was needed.

A used spare flip-flop keeps its clock, its branch of the clock tree and its
place in its scan chain, and only its data input is wired. Its asynchronous
reset pin stays tied off. Every reset of the RTL is synchronous, and spare
gates ahead of the data input build it.

A new load is taken from an existing net (a reset tree, the configuration
transfer's take and load enables, the start of frame) only at a leaf that
carries at most 7 loads, because the kit's fanout limit is 8 and no buffer may
be added. The plan expected new wires of about 1.5 mm from the APB register
file to the despreader, but placement put the configuration copy, the
despreader's frame latches and the estimator's ``pending`` near the middle
of the logic band (x = 800 to 870 um), beside spare groups 49, 50 and 61, so
the longest new net is 422 um. The stage writes each changed net's routed
length and load against its driver's limit in ``wire_loads.csv``. The largest
load is that of the ``apb_pwdata[1]`` input buffer, 296 fF of its 600 fF
once it also drives ``reg_hold``.

Only the changed nets are routed, with every other net held as fixed wiring,
by the method of the metal-only trial (integration notes, section Making a
metal-only change).

The bit joins the qualified crossing of the configuration transfer
(section Crossings). The sign-off finds crossings in the final netlist by
instance and net names, and a used spare keeps its spare name, so the release
2.1 configuration's entry for this crossing names the two spare flip-flops of
the bit beside the RTL names. The constraints are unchanged, because they bound
the crossings from clock to clock and name no cell.

The sign-off configuration ``xpic_l2_metal`` includes the locked limits
``signoff/xpic_l2.limits.toml`` and builds in ``build/xpic_l2_metal/``. Its
``[frozen]`` table starts from release 2.0's routed DEF and keeps the layers
TopVia1, TopMetal1, TopVia2 and TopMetal2. It does not keep ``logic``, since
the function changes. The changed copy is synthesized on its own and serves
as the configuration's synthesized netlist, and its design file lists the
changed copy's sources, so ``equiv``, ``rtl`` and the bench run on the changed
RTL. The goals allow no cell added, removed, resized or moved, and at most the
change list's count of nets rerouted. The change's patches are kept in a
folder of their own that no rule of the released builds reads, so release 2.0
is rebuilt unchanged.

Power recovery (release 2.2)
----------------------------

Release 2.2 is the two-lane derivative with the function of release 2.1,
implemented again at lower power. It takes the place of release 2.1 in the
chip: every port behaves the same in every cycle from either reset on, and the
outline, the pins, the TopMetal2 supply straps, the macros and the spare plan
are those of release 2.0. The power at the workload must be at most 27.4 mW,
against 30.5 mW in releases 2.0 and 2.1. Its sources are those of release 2.1
with the power patch (``lowpower/rtl.patch``) applied last, and its sign-off
configuration is ``signoff/xpic_l2_lp.toml``.

Most of release 2.1's power is clock power in flip-flops that are clocked in
every cycle but rarely load: the flip-flops take 17.2 mW of the 30.5 mW, and
an idle ``clk`` flip-flop draws about 4.7 uW only from its clock pin (run
record "Release 2.2 power recovery"). Release 2.2 clocks each such register
group of eight bits or more through a gate of its own, which opens on the
group's own load enable.

Clock gates
~~~~~~~~~~~

Each gate is an ``xpic_clock_gate`` like the released ones, with ``scan_en``
as its test enable, so it is transparent while the chains shift. A gate takes
the place of the load enable of its group, and the flip-flops load from the
data alone. Where the table gives a wider enable, the group keeps its
recirculating multiplexer and holds its value when the gate opens without a
load.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - bits
     - gates
     - enable
   * - averager
     - phase table, ``g_phase[i].phase_entry``
     - 32 x 16
     - one an entry
     - core reset, or the pass start with ``frame_slot`` equal to the entry
   * - averager
     - ``frame_theta``, ``frame_delta``
     - 32
     - 1
     - ``pair_take``
   * - averager
     - ``abandoned``
     - 16
     - 1
     - core reset, counter clear, or a start of frame during a pass (wider)
   * - averager
     - segment store write data, ``g_din[s].din``
     - 4 x 32
     - one a store
     - ``seg_wr_valid``
   * - estimator
     - ``pending_w``
     - 64
     - 1
     - the last job of a solve (``busy && solve_end``)
   * - estimator
     - ``solves``, ``skips``
     - 2 x 16
     - one each
     - core reset, counter clear, or the solve's last job, or the end of a
       pass or a guard check (wider)
   * - despreader
     - ``copy_*``, the one-cycle copy of the configuration
     - 44
     - 1
     - ``cfg_update``, the cycle after the core's copy loads
   * - despreader
     - ``frame_min_slots``, ``frame_floor``, ``frame_code``, ``frame_sf``,
       ``frame_variant``
     - 46
     - 1
     - ``frame_start``
   * - APB register file
     - core copy ``cfg_*`` but ``cfg_valid``
     - 44
     - 1
     - core reset or ``config_take``
   * - APB register file
     - ``pa_write``, ``pa_addr``, ``pa_wdata``
     - 42
     - 1
     - ``access_take``
   * - APB register file
     - ``core_rdata``
     - 32
     - 1
     - ``status_step`` or a completed pilot access
   * - APB register file
     - ``config_hold`` (``apb_pclk``)
     - 44
     - 1
     - ``config_load``
   * - APB register file
     - ``hold_write``, ``hold_pilot``, ``hold_word``, ``hold_wdata``
       (``apb_pclk``)
     - 43
     - 1
     - ``access_begin``

The patch adds 48 gates and one flip-flop, ``cfg_update``, which is loaded in
every cycle with ``!rst_n || config_take``. The despreader's copy used to load
``cfg_*`` in every cycle; it now loads in the cycle after the core's copy
does, which gives it the same value in every cycle once a core reset has
passed.

Every enable comes from flip-flops through a shallow cone, because a gate's
clock pin is earlier than its sinks' and the enable's setup check is tighter
than a flip-flop's.

The coefficients in use, ``w0`` and ``w1``, stay on the free-running clock.
They start the canceller's multiply path, the block's longest, and behind a
gate of their own they were clocked about 0.2 ns later than the lane
registers that they feed, which left 0.020 ns of setup slack at sign-off
(run record "Release 2.2 power recovery", section Coefficient gate). Their
gate would have saved about 0.36 mW. The pending coefficients ``pending_w``
are gated, since they feed only ``w0`` and ``w1``.

The gates are never placed behind a unit's gate, which design review R7 ruled
out for the coefficients and the phase table. The SRAM clocks and enables stay
as released: each macro is clocked from its own buffer, about 0.3 ns ahead of
the flip-flops, and the kit's Liberty charges no clock power to a macro that
neither reads nor writes.

Layout
~~~~~~

Release 2.2 is laid out again from its own synthesis with the flow of release
2.0 and the settings ``flow/settings_lp.tcl``. The outline, the SRAM rows,
the pins and the supply grid come from the same scripts and settings, and the
project's pin check holds every pin, the die and the TopMetal2 straps to
release 2.0's routed DEF. Global placement runs at a density of 0.40 against
release 2.0's 0.42, because the averager's table and pass logic were the
tightest area of the global route and their nets detoured in detailed
routing.

The tree builder balances each gate's branch against the rest of the tree,
and global placement puts each gate among its sinks, since it is connected to
them alone. The 32 phase table gates stand beside their entries, and the
segment store's write data has a gate beside each store. The SRAM clocks keep
their own buffers and the lead of release 2.0. Where the slew check at an SRAM
clock pin sizes its buffer up, the buffer is fed again from the tree so that
the lead stays within its tolerance.

The spare groups keep release 2.0's plan, a group within 150 um of every
logic cell along the routes, with ``apb_pclk`` groups over the APB register
file. The layout of release 2.2 places its cells differently, and tiles of
150 um left one cell 151.9 um from its group, so the tiles are cut at 140 um,
which gives more groups than release 2.0 has.

Sizing cells down on paths with slack was tried on the global placement,
before the first stage that the stage margins compare (run record "Release
2.2 power recovery", section Sizing). The netlist is already built from the
smallest drives that the cell lists allow, so the repair sized 217 cells down
and 211 up and added 570 buffers behind tie cells, and it was not kept. No
cell is sized down after the clock tree.

Faster speed grade (release 2.3)
--------------------------------

Release 2.3 is release 2.2 closed at 135 MHz (7.407 ns) at the slow corner,
for the terminal's higher symbol-rate variant. It takes the place of release
2.2 on a faster clock: every port behaves the same in every cycle from either
reset on (latency 6 cycles, one chip per lane per polarization per cycle,
``HOLD`` included), and the outline, the pins, the TopMetal2 supply straps,
the macros and the spare plan are those of releases 2.0 and 2.2. With two
lanes it takes 270 Mchip/s per polarization. Its sources are those of release
2.2 with the speed patch (``speed/rtl.patch``) applied last, its constraints
are ``constraints/fast/``, and its sign-off configuration is
``signoff/xpic_l2_fast.toml``. The power at the workload must be at most
32.16 mW, release 2.2's goal scaled with the clock.

Release 2.2's routed layout timed at 7.407 ns missed by 1.046 ns, with 282
failing endpoints in 26 classes (run record "Release 2.3 faster speed grade",
section Budget). Every class was cell delay in an arithmetic stage: the
products and sums had been built as ripple-carry chains, since synthesis
found 8.695 ns met with them. Each class is shortened inside the stages that
exist, so no register is added on a path that a port can see and no sequence
moves by a cycle.

Canceller lanes
~~~~~~~~~~~~~~~

The multiply stage no longer completes the two complex products. Each output
component y = x - round(p / 2^14), with p the sum of two 16 x 13 products, is
formed in the multiply stage as a carry-save pair: the coefficient's radix-4
digits select the partial products, and a tree of carry-save adders sums
them with the own-polarization term x * 2^14 and the rounding constant. The
stage registers bits 29 to 10 of the pair (``partial_*_sum`` and
``partial_*_carry``) and the carry out of bits 9 to 0 (``partial_*_low_carry``),
41 flip-flops a component against the 43 of release 2.2, which held p and x.
The round-and-saturate stage adds the pair with a parallel-prefix adder,
then saturates to 12 bits and sets the clip flag as before, so the flag and
``SATURATED`` stay with their symbol. The digit nets carry ``keep``
attributes, because synthesis otherwise merges them into slower logic.

Each lane takes its coefficients from its own registers: the estimator holds
``w0_lane1`` and ``w1_lane1``, copies of ``w0`` and ``w1`` with the same next
value and reset, for lane 1, so each coefficient bit drives one lane. The APB
read-back of ``W0`` and ``W1`` keeps ``w0`` and ``w1``.

Gate enables on ``advance``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane gates open on ``advance & (in_valid | product_valid)`` and the
despreader's gates on ``advance``. ``advance`` is a flip-flop at the east edge,
loaded from the output buffer's next fill, which depends on ``m_axis_tready``
in the same cycle, so it cannot be taken a cycle earlier (design review H3).
The output stage holds copies of it with the same input and reset,
``advance_despreader`` and ``advance_lane``, one for each lane, and each is
placed among its own loads. The input and output stages keep ``advance``.

Despreader
~~~~~~~~~~

The despreader's running sum for spreading factors 2 and 4 reads its own copy
of lane 0's symbol, ``sym_sum``, so that ``sym_x`` drives only the two lanes.

Averager
~~~~~~~~

The table address is taken from a flip-flop of its own, ``sine_reverse``,
instead of ``read_index``. Cosine and sine are stored as radix-4 digits
(``cosine_digits``, ``sine_digits``), so no negation follows the table, and the
derotation sums its partial products in a carry-save tree whose pair is
registered and resolved in the accumulate stage. The accumulator select is
one-hot, from registers loaded a stage earlier.

Estimator
~~~~~~~~~

The estimator's 27 x 15 multiply is written as radix-4 digits and four levels
of carry-save adders, and the product is registered as sum and carry
(``product_sum``, ``product_carry``), which the shared accumulate adder takes
as one more term. The first divide step's sign select and the subtract
control are registered one step early from the estimator's own step count,
and the floor compare is a tree of group compares. The job and step sequence,
and the cycles in which ``w0``, ``w1``, ``pending``, ``SOLVES`` and ``SKIPS``
change, are those of release 2.2.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

Synthesis builds the logic for a core clock of 6.6 ns, and every later stage
and the sign-off time 7.407 ns. The synthesis timer reads about 0.3 ns more
slack than the routed layout keeps, and where it finds the clock met it
builds slower and smaller adders. Release 2.3 is then laid out with the
flow and floorplan of release 2.2 (``flow/settings_fast.tcl``): the same
outline, SRAM rows, pins, grid, lane stripes and spare tiles. The SRAM read
paths close through the SRAM clocks' lead over the flip-flops, about 0.6 to
0.7 ns at the slow corner, which the tree keeps from release 2.2.

Three wide SRAMs (release 3.0)
------------------------------

Release 3.0 (``xpic_l2_wide``) is the terminal's cost-down build of the 135
MHz two-lane block. It is release 2.3 with its six SRAMs replaced by three of
the same depth and twice the width, on an outline of its own. It departs on
purpose from the requirements' list of six SRAMs (design review I1). Release
3.0 is a new product and not a change to releases 1.0 to 2.3, which remain
the six-SRAM block of the requirements, buildable and signed off as they are.
The stores
keep the capacity, word layout and access that the requirements and section
Memories give them. The pilot store holds 2 x 512 x 16 bits, one word of each
polarization per address, and the segment store 4 x 512 x 32 bits, one
complex sum per term and entry. Only the macros that hold them change.

The function is that of release 2.3, cycle for cycle at every port from
either reset on, ``apb_pready`` wait states included. The clocks, the
constraints (``constraints/fast/``), the port budgets, the latency of 6
cycles and the power goal of at most 32.16 mW at the workload are those of
release 2.3. Its sources are those of release 2.3 with the memory patch
(``wide/rtl.patch``) applied last, and its sign-off configuration is
``signoff/xpic_l2_wide.toml``. Its scan has eight chains with chain 7 on
``apb_pclk``, and its spare cells follow the rule of release 2.2.

The depth stays 512 words because the kit's 1024-word macros have a slow
clock-to-output of 7.14 to 7.58 ns, longer than the 7.407 ns period. The
words are merged where the access already pairs them. Both pilot stores were
read and written at the same address in the same cycle, and all four segment
stores were written together and read at one address.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - use
     - access
   * - ``u_pilot``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32 bits, 416.64 x 191.34 um
     - pilot chips of both polarizations, 4 variants x 128 words:
       polarization 0 in bits 15 to 0, polarization 1 in bits 31 to 16
     - correlator read once every 4 cycles during a header, APB read and
       write in a free cycle
   * - ``g_segment[0].u_segment``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64 bits, 784.48 x 191.34 um
     - terms 0 (bits 31 to 0) and 1 (bits 63 to 32) of entry {slot,
       segment}
     - correlator write at the end of each segment, averager read in the
       cycle of term 0
   * - ``g_segment[1].u_segment``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64 bits, 784.48 x 191.34 um
     - terms 2 (bits 31 to 0) and 3 (bits 63 to 32) of entry {slot,
       segment}
     - correlator write at the end of each segment, averager read in the
       cycle of term 2

Segment store p holds terms 2p and 2p + 1, each as in section Correlator
(real part in the low 16 bits of its half). The pilot word is the ``PILOT``
word of the interface specification as it is. The pilot store keeps the
wrapper ``xpic_sram_512x32``, and the segment stores take the new wrapper
``xpic_sram_512x64``. Inside each wrapper the macro instance is ``u_macro``.
The ties and ``A_MEN`` are those of section Memories, with ``A_BM`` all ones
over 64 bits. The three macros take 379,925 um² against release 2.3's 409,498
um², 7.2% less, and the locked limits hold the macro area between 379,000 and
381,000 um², so no store can shrink.

Access
~~~~~~

.. list-table::
   :header-rows: 1

   * - requester
     - store
     - when
     - rule
   * - correlator
     - pilot
     - once every 4 cycles during a header
     - one read gives the words of both polarizations. The correlator copies
       its word out of the read register in the cycle after its read
   * - correlator
     - segment 0 and 1
     - at the end of each segment
     - both macros are written in the same cycle at address {slot, segment},
       all 64 bits of each
   * - averager
     - segment 0
     - the cycle of term 0 of each entry
     - term 1 is taken in the next cycle from the same read, held
   * - averager
     - segment 1
     - the cycle of term 2 of each entry
     - term 3 is taken in the next cycle from the same read, held
   * - APB (core access)
     - pilot
     - a cycle without a correlator read
     - waits with ``apb_pready`` low. A write writes both polarizations'
       words, as the ``PILOT`` word gives them

The correlator has priority on every store. A pass reads 1,024 words in
place of 2,048 and still takes 2,048 cycles, and each term reaches the
derotation in the cycle in which it does in release 2.3. The held half is
safe because the macro's output changes only on a read or a write, the
averager never reads in a write cycle, and store 0 is next read four cycles
later. At least 2 cycles pass from a header's last segment write to the first
read of a pass, and at least 35 cycles from a pass read to the next write, so
no write falls between a term and its held partner.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The store rows of the interface specification's table (section Where
requests meet) hold for the merged stores as follows, with the same outcome at
the ports.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - correlator read and APB pilot access in the same cycle
     - the correlator reads both polarizations' words; the APB access waits
       for a free cycle with ``apb_pready`` low
   * - APB pilot read during a header
     - returns the addressed word; the correlator's word, already copied, is
       unaffected
   * - APB pilot write during a header
     - both halves of the addressed word are written in one free cycle; the
       mask and the frame follow the interface specification's row
   * - correlator write and averager read on one segment macro in the same
       cycle
     - the correlator writes both terms; the read is lost only when the pass
       is being abandoned
   * - segment write between a term's read and its held partner
     - cannot occur: a write comes at least 35 cycles after a pass read.
       The bench patch's held-term checker fails on any read or write of a
       segment store between a read and the take of its held partner, and on
       a pass that delivers its result after a read lost to a write

SRAM clocks
~~~~~~~~~~~

Each macro keeps a clock buffer of its own, which leads the flip-flops as in
release 2.3. Every ``A_DOUT`` still goes straight into a flip-flop at the pin
edge, so each read closes only through the lead at the slow corner, while
``A_DIN`` and ``A_BM`` need their input hold covered at both corners (design
review R10). Both bounds move for every macro (design review I2).

.. list-table:: Macro timing from the kit's Liberty, over its tables
   :header-rows: 1

   * - macro
     - stores
     - clock-to-output, slow
     - data hold, fast
     - data hold, slow
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - pilot, release 2.3
     - 6.14 to 6.56 ns
     - up to 0.36 ns
     - up to 0.90 ns
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - pilot, release 3.0 (segment, release 2.3)
     - 6.27 to 6.69 ns
     - up to 0.43 ns
     - up to 1.08 ns
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - segment, release 3.0
     - 6.31 to 6.73 ns
     - up to 0.48 ns
     - up to 1.22 ns

The pilot read is 0.13 ns slower than in release 2.3, and its input hold
rises where release 2.3 had the smallest leads (0.18 to 0.24 ns at the fast
corner). Release 3.0 therefore sets its own lead target and tolerance in its
own settings (``flow/settings_wide.tcl``), so that the clock tree stage of
releases 2.0 to 2.3 reads exactly what it read before. Any hold that the
lead leaves uncovered is repaired with buffers in the 20 um pin-edge strips.
The run record "Release 3.0 three wide SRAMs" gives each macro's lead, read
slack and input hold slack at both corners.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Floorplan, 1.5 : 1 at 54%
utilization, from release 3.0's first full pass, which measures its standard
cells beside the 379,925 um² of macros.
The first full pass measured 683,512 um² of cells, which gives a core of
3,579 sites by 303 rows (1,717.92 x 1,145.34 um) and a die of 1,774.56 x
1,183.14 um (2,099,553 um²), fixed with the RTL at that pass (run record
"Release 3.0 three wide SRAMs", section Floorplan).

The macros keep two rows flush with the core's north and south edges, pins
facing the core, with 40 um channels and 20 um strips along the pin edges. The
north row holds the pilot store at the west edge and segment store 0 east of
it, in R0, and ends about 1,241 um east of the core's west edge. The south row
holds segment store 1 alone, in MX, under segment store 0, so that the
averager again sits between the two segment stores' pin edges with the
estimator east of it. The south-west corner under the pilot store, about 417 x
191 um, is left to standard cells, so that the input stage and the despreader
can sit by the interpolator pins and below the correlator. The lane stripes,
the APB corner and the supply grid follow release 2.0's rules, scaled to the
outline, with Metal5 straps across each macro's Metal4 supply pins. The
floorplan stage and the floorplan and scan check find the three macros by
query, not by instance name (design review I3).

The pins keep the sides, order and layers of release 2.3. Their positions
follow from the new outline, so release 3.0 is not a drop-in for release 2.3,
and it is held to its own pin table (integration notes, section Release 3.0
pin table) in place of the pin check against release 2.0.

Predictable stages (release 3.1)
--------------------------------

Release 3.1 (``xpic_l2_wide_b``) is release 3.0 laid out again so that the
timing of every stage predicts the routed timing. It has release 3.0's
sources, with no patch of its own, and its synthesized netlist, outline,
pins, macros, grid, constraints, port budgets, scan chains, spare rule and
SRAM clock lead are release 3.0's. The build compares the synthesized
netlist and the grid stage's layout with release 3.0's and stops when they
differ, and the hand-off compares the abstract with release 3.0's, so
release 3.1 is a drop-in for release 3.0. Only the layout stages change,
through settings that only ``flow/settings_wideb.tcl`` sets, so releases 1.0
to 3.0 rebuild exactly as released.

Clock latency before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the clock tree is built the clocks are ideal. The placement stages,
and the stage timing that the margin check runs on them, therefore give every
clock gate and SRAM clock pin the latency that it is expected to have against
the mean arrival at the flip-flops of its clock, which is where the port
budgets count from once the tree exists. Flip-flops get none, so no port
path moves between placement and routing (design review J3).

.. list-table:: Expected clock latency before the tree
   :header-rows: 1

   * - clock pin
     - latency against the mean flip-flop arrival
   * - flip-flop
     - 0
   * - clock gate with N sinks
     - -0.20 ns x (1 + log8 N)
   * - SRAM
     - -(fast-corner lead aim x 2.2), -0.88 ns with release 3.0's 0.4 ns

A clock gate leads its sinks by one tree level for itself and one for each
factor of eight in its sink count. The constants are derived in the
calibration tables, section Clock latency before the tree, and stand in
``flow/clock_latency_wideb.tcl``, which the settings name and every stage
timing stamp includes. The tree stage, the later stages, the hand-off views
and the sign-off read the constraints with propagated clocks and no expected
latency (design review J1).

The tree builder places each clock gate amid the registers that it clocks,
up to 780 um from where placement left it beside its enable logic (release
3.0's access gate). Release 3.1 moves every clock gate to the centre of its
sinks once global placement has run, and places again from there with the
gates held, so that the enable logic is drawn after them and the enable wire
is seen before the tree.

Routes before they are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal net whose global route is longer than 100 um gets double
spacing, as in every release, but release 3.1 gives it the rule before the
global routes that a stage keeps, so that the global router counts each
spaced wire as the tracks that it takes. The clock tree stage repairs and
times on such a global route, not on straight-line placement estimates
(design review J2). Where the router cannot fit a spaced wire it drops the
rule of that net, which then keeps the default spacing and is judged in its
own group by the RC correlation (design review J4).

Release 3.0 gave the rule only after global routing. The detailed router then
lacked the tracks that the spaced wires took, above all in the averager, and
reached pins by detours of up to 4.7 times the global route (run record
"Release 3.1 predictable stages", section Causes).

Stage margins
~~~~~~~~~~~~~

No endpoint, in either mode, may lose more setup slack between a stage and
the routed layout on the sign-off's extraction than its stage's margin. The
margins are release 2.0's (placement 2.1 ns, clock tree 1.0 ns, global route
1.4 ns and 0.1 ns after it) until the calibration tables' rule sets them anew
over three of release 3.1's own layouts, which must be distinct from each
other and from the signed-off layout, and none may exceed release 2.0's
(design review J5). The run record "Release 3.1 predictable stages" gives the
losses of release 3.0 and release 3.1 by stage and mode.
