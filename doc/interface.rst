XPIC interface specification
============================

This page gives everything that can be seen at the ports and registers of
``xpic``, fully enough to verify the block from. L is ``CHIP_LANES`` (1 as
built). All arithmetic is given in the block specification.

Release 2.2 behaves exactly as release 2.1 at every port, in every cycle from
either reset on. Its power recovery changes only how registers inside the
block are clocked, so nothing on this page differs between the two, and every
row given for release 2.1 holds for release 2.2. The scan chains are stitched
by location in each layout, so the order of the flip-flops on a chain is
release 2.2's own, and test patterns must be written for it (integration
notes, section Scan).

Release 2.3 is release 2.2 on a 135 MHz core clock. Its speed patch changes
only how the logic inside the block is split between registers, so every row
of this page holds for it in cycles, and nothing else at the ports changes.
Rates given in chips per cycle scale with the clock: with two lanes the block
takes 270 Mchip/s per polarization. Its port budgets keep the share of the
core period that release 2.2's took, rounded up to 1 ps:

.. list-table:: Port budgets of the core clock
   :header-rows: 1

   * - ports
     - share of the period
     - releases 1.0 to 2.2, 8.695 ns
     - release 2.3, 7.407 ns
   * - ``s_axis_*`` in and out
     - 65%
     - 5.652 ns
     - 4.815 ns
   * - ``m_axis_*`` in and out
     - 44.9%
     - 3.9 ns
     - 3.326 ns
   * - ``cr_*`` in
     - 40.3%
     - 3.5 ns
     - 2.986 ns
   * - ``scan_*`` on ``clk`` outside shift
     - 40%
     - 3.478 ns
     - 2.963 ns

The APB budgets (10 ns at 50 MHz) and every port in scan shift (40% of 40 ns)
are the same in all releases. The crossings and the reset pins are bounded by
one core period, 7.407 ns in release 2.3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 115 MHz (135 MHz in release 2.3)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - 40 L
     - in
     - ``clk``
     - chips, lane l in bits 40l+39 to 40l
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tuser``
     - 5
     - in
     - ``clk``
     - frame control, read on a beat whose bit 0 is set
   * - ``m_axis_tdata``
     - 48 L
     - out
     - ``clk``
     - symbols, lane l in bits 48l+47 to 48l
   * - ``m_axis_tkeep``
     - 6 L
     - out
     - ``clk``
     - bits 6l+5 to 6l high when lane l holds a symbol
   * - ``m_axis_tuser``
     - 2
     - out
     - ``clk``
     - bit 0 start of frame, bit 1 header symbol
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - combiner ready
   * - ``cr_valid``
     - 1
     - in
     - ``clk``
     - carrier-recovery words valid, one cycle per pair
   * - ``cr_frame_phase``
     - 16
     - in
     - ``clk``
     - frame phase θ, 2^16 is a full turn
   * - ``cr_doppler_phase``
     - 16
     - in
     - ``clk``
     - Doppler phase Δ per 64-chip segment
   * - ``apb_pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - APB control
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - read data, from a flip-flop
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - transfer ends, from a flip-flop
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - transfer failed, from a flip-flop
   * - ``scan_en``
     - 1
     - in
     - either
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - 1
     - in
     - static
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - either
     - scan chain inputs, chain 7 on ``apb_pclk``
   * - ``scan_out``
     - 8
     - out
     - either
     - scan chain outputs; 0 until the chains are stitched

Every output has a defined value in every cycle. ``m_axis_tdata``,
``m_axis_tkeep`` and ``m_axis_tuser`` hold their last value while
``m_axis_tvalid`` is low. These rules hold in functional use, with
``scan_en`` and ``scan_mode`` low. While ``scan_en`` is high every flip-flop
shifts, so the outputs change arbitrarily. While ``scan_mode`` is high the
SRAMs are disabled. The state of the flip-flops after a scan test is
arbitrary, so you leave scan test in this order:

1. Set ``scan_en`` low.
2. Assert ``rst_n`` and ``apb_presetn``, and hold them low for at least four
   rising edges of ``clk`` and of ``apb_pclk``.
3. Set ``scan_mode`` low.
4. Release the resets as in functional use.

While ``scan_mode`` is high the reset pins act directly, so the flip-flops and
the reset synchronizers are all in reset before ``scan_mode`` falls. The pilot
and segment stores keep their contents through a scan test left in this
order. If ``scan_mode`` falls before the resets have been held, the first
edges run on shifted state and can write the stores.

Input stream
~~~~~~~~~~~~

Lane l of ``s_axis_tdata`` holds, from its lowest bit: polarization 0 I,
polarization 0 Q, polarization 1 I, polarization 1 Q, each 10 bits in two's
complement. Lane 0 carries the earlier chip.

.. list-table:: ``s_axis_tuser``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``sof``
     - this beat starts a frame
   * - 2 to 1
     - ``variant``
     - header variant, 0 to 3, selects the pilot words
   * - 4 to 3
     - ``sf``
     - spreading factor: 0 is 1, 1 is 2, 2 is 4; 3 is taken as 4

``variant`` and ``sf`` are read only on a beat with ``sof`` set, and hold for
the frame. A frame holds a whole number of beats and of symbols. Its first
1,024 chips per polarization are the header. A frame ends where the next one
starts.

Output stream
~~~~~~~~~~~~~

Lane l of ``m_axis_tdata`` holds, from its lowest bit: polarization 0 I, 0 Q,
1 I and 1 Q, each 12 bits in two's complement (y0 and y1 of the block
specification). Output beats carry symbols in order. With L = 2 and spreading
factor 1, each beat carries two symbols, the earlier in lane 0. With
spreading factor 2 or 4, or with L = 1, each beat carries one symbol in lane 0,
and lane 1's keep bits and data are 0. ``m_axis_tuser`` bit 0 marks the beat
with the frame's first symbol. Bit 1 marks beats whose symbols are made of
header chips (the first 1,024 / S symbols of a frame).

Frames that start before the configuration has reached the core after a core
reset are accepted and dropped (see Resets). A beat that arrives before the
first start of frame after a reset is accepted and dropped. A start of frame
in the middle of a symbol drops that symbol's chips; the new frame starts
afresh. A start of frame whose frame holds no whole symbol (one beat at
spreading factor 4 with L = 2, for example) takes the configuration like any
other, but no symbol carries it to the canceller's multiply stage. What a
start does there (pending coefficients applied or discarded, or the
coefficients cleared and a solve cancelled in a disabled frame) waits for the
next start of frame that has a whole symbol, and follows that frame's
configuration.

Carrier recovery
~~~~~~~~~~~~~~~~

A pair of words is taken in each cycle with ``cr_valid`` high. The pair
counts for the current frame if it arrives after that frame's start of frame
is accepted and before its averager pass starts (the latest pair wins), and is
ignored otherwise. The pass of a frame starts once its header has ended and a
pair has arrived. Pairs taken while the block is disabled are ignored.

The block takes a frame's start from the beat as it leaves the input skid
buffer, which can be a few cycles after the beat is accepted. A pair must
therefore be sent after at least four further beats of its frame have been
accepted; a pair sent earlier may count for the previous frame.

Register map
------------

Registers are 32 bits wide. Bits not listed read 0 and are ignored on write.
Addresses not listed read 0, ignore writes, and complete without error.
A register marked "(release 1.1)" is absent from release 1.0 builds, where its
address is unlisted. A field marked "(release 2.1)" is absent from builds
of earlier releases, where its bits read 0 and are ignored on write.
"Core" registers are carried out in the ``clk`` domain by the core access and
take several ``apb_pclk`` cycles with ``apb_pready`` low. A read of
``CLEAR`` and a write to a read-only core register take these wait states and
complete without error. The read returns 0 and the write is ignored. Other
registers complete with no wait state. A write to a configuration register while a
configuration transfer is in flight also completes at once: the transfer
carries the held copy that it started with, which the write does not touch,
and a further transfer follows with the new values.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``HOLD`` (release 2.1)
   * - 0x004
     - ``CODE``
     - RW
     - 0
     - bits 3 to 0: code bit i set multiplies chip i of every symbol by -1
   * - 0x008
     - ``MIN_SLOTS``
     - RW
     - 8
     - bits 5 to 0: fewest valid slots for a solve (above 32, never solves)
   * - 0x00C
     - ``FLOOR``
     - RW
     - 0x10
     - bits 31 to 0: a solve needs ``|h00|^2 >> 22`` and ``|h11|^2 >> 22``
       above this
   * - 0x010
     - ``SLOT_MASK``
     - RO, core
     - 0
     - bit s: slot s valid
   * - 0x014
     - ``SOLVES``
     - RO, core
     - 0
     - bits 15 to 0: solves carried out, saturating
   * - 0x018
     - ``SKIPS``
     - RO, core
     - 0
     - bits 15 to 0: solves skipped by a guard, saturating
   * - 0x01C
     - ``ABANDONED``
     - RO, core
     - 0
     - bits 15 to 0: passes abandoned, saturating
   * - 0x020
     - ``W0``
     - RO, core
     - 0
     - coefficient in use: bits 15 to 0 real, 31 to 16 imaginary (Q2.14)
   * - 0x024
     - ``W1``
     - RO, core
     - 0
     - as ``W0``
   * - 0x028
     - ``CLEAR``
     - WO, core
     -
     - bit 0 set clears ``SOLVES``, ``SKIPS``, ``ABANDONED`` and ``SATURATED``
   * - 0x02C
     - ``SATURATED``
     - RO, core
     - 0
     - bits 15 to 0: output symbols with at least one clipped component,
       saturating (release 1.1)
   * - 0x800 to 0xFFC
     - ``PILOT``
     - RW, core
     - none
     - word i = (address - 0x800) / 4: bits 15 to 0 pilot store 0, bits 31
       to 16 pilot store 1, both at address i

The configuration registers (``CTRL``, ``CODE``, ``MIN_SLOTS``, ``FLOOR``) live
in the APB domain. The core holds a copy, loaded whole by a handshake after
each write to one of them, after each domain's reset ends, and after the
other domain is seen leaving reset. The copy is applied at the next start of
frame that passes the input skid buffer. A write completed at least 600 ns
before a start of frame is accepted applies to that frame. A read of ``CTRL``
returns the bits as written, which the core may not use yet.

``HOLD`` lets you freeze the cancellation across a beam or satellite handover,
where a frame's header estimate would mix two links. It is a configuration bit
like ``ENABLE``, carried to the core and applied with the others, so the
600 ns rule holds for it. When the start of a frame whose configuration has
``HOLD`` set enters the canceller's multiply stage, ``W0`` and ``W1`` keep
their values, and coefficients pending from a solve that ended before that
cycle are discarded. Discarded coefficients never apply later, even if the
next frame has ``HOLD`` clear. The coefficients in use change only at a start
of frame, so a held frame is cancelled with those of the frame before it. A
solve that ends in the held start's cycle or later is pending as usual.
Wherever this specification says that pending coefficients apply at a start of
frame, a start with ``HOLD`` set discards them instead. Everything else goes
on as with ``HOLD`` clear: the slot mask, the averager pass, the solve and its
guards, the counters ``SOLVES``, ``SKIPS``, ``ABANDONED`` and ``SATURATED``,
and the pilot and segment stores. A disabled frame's start still sets the
coefficients to 0, whatever ``HOLD`` says. If you enable the block again with
``HOLD`` set, they stay 0 until a frame with ``HOLD`` clear takes a solve.

A core access completes within 40 ``apb_pclk`` cycles, counted from the
start of its setup phase, or, for a core access that waits for a core reset to
end (releases 1.2, 2.4 and 3.2), from the last rise of ``rst_n``.

``SATURATED`` counts the output symbols in which saturation replaced at least
one of the four components (I and Q of y0 and y1). A component is clipped
when its rounded value lies outside [-2,048, 2,047]. A value that rounds to
exactly -2,048 or 2,047 is not clipped. A symbol is counted once, when its
canceller lane passes it to the output stage, whatever the pattern of
``m_axis_tready``. Header symbols count like any other. Beats that are
accepted and dropped produce no symbol and add nothing. With L = 2 the count
can rise by 2 in one cycle, and it still stops at 65,535 (65,534 plus 2 gives
65,535). ``CLEAR`` and a core reset clear it, and an APB reset leaves it.

Because symbols are counted as they enter the output stage, the count leads
the combiner. The output stage can hold 4 beats that the combiner has not
taken (the output register, the two skid buffer entries and the port
register), which is up to 4L symbols. A read during an output stall includes
the clipped ones among them, and a ``CLEAR`` during the stall loses them from
the count although they are still transferred. The count is not taken at the
port, to avoid ``m_axis_tready`` driving more than the output skid buffer.

To check the register, let T be the number of clipped symbols transferred on
``m_axis`` since the last clear or core reset, and cap T and its bounds at
65,535. A read returns the count of one ``clk`` cycle within the access. If
the output stage held no beat when the clear took effect, the count lies
between T and T + 4L, and it equals T once the output has drained, that is
once every symbol of the accepted chips has been transferred. A clear while
the output stage holds beats lowers every later count by the clipped symbols
that it held, at most 4L.

Resets
------

A reset of one domain alone is handled as follows. The last row gives both
resets together.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the fourth ``clk``
       edge after the pin falls (two synchronizer stages, the reset hold and
       the port flip-flop), and the logic behind them is reset one edge
       later, so beats accepted until then are discarded. Slot mask, counters, coefficients, the
       phase table and the core's configuration copy reset. The APB registers
       and the pilot stores keep their contents. The core's logic stays in
       reset for 8 ``clk`` cycles more than the synchronizer sees the pin low,
       so for at least 9 cycles.
   * - after ``rst_n`` rises
     - beats are accepted and dropped until the configuration has arrived (or
       the APB domain is seen in reset, and the defaults apply) and a start of
       frame is seen. The APB side sends the configuration once it sees the
       core leave reset, and it reaches the core within 7 ``apb_pclk`` periods
       and 4 ``clk`` periods after ``s_axis_tready`` rises (at 50 MHz, 170 ns
       with ``clk`` at 135 MHz and 175 ns at 115 MHz). A start of frame accepted
       after that is taken, and one accepted earlier can be dropped with its
       frame.
   * - core access during a core reset
     - refused: it completes at once with ``apb_pslverr`` high and read data
       0, and a write is never carried out, now or later. The paragraphs
       below the table give the edges
   * - core access set up after ``rst_n`` rises, before the core has left
       reset
     - waits with ``apb_pready`` low until the APB side sees the core's held
       reset high, then completes normally, within the 40 cycles of section
       Register map (releases 1.2, 2.4 and 3.2). The other releases refuse it
   * - core access in flight, or waiting, when the core reset starts
     - aborted: completes with ``apb_pslverr`` high. A write that the core had
       already carried out before its reset stays written (the order of the
       write and the reset is free); an aborted write is never carried out
       after the reset
   * - ``rst_n`` pulse that falls between two ``apb_pclk`` edges (releases
       1.2, 2.4 and 3.2)
     - the APB side sees the held reset but not the pin, so no access is
       refused. An access decoded while the held reset is seen low waits and
       then completes normally, and one in flight when it is first seen is
       aborted
   * - ``apb_presetn`` low
     - ``apb_pready`` is 0 from the fourth ``apb_pclk`` edge after the pin
       falls, and the APB logic is reset one edge later. The configuration
       registers return to their defaults; a pending core access is dropped and
       never carried out. A configuration write that completes before then,
       even after a pin pulse shorter than four ``apb_pclk`` periods has
       ended, is undone with them. The core keeps running with its copy.
   * - after ``apb_presetn`` rises
     - the APB logic leaves reset at the seventh ``apb_pclk`` edge after the
       pin rises, or the eighth if the pin rises close to an edge. That edge
       is the first at which an access is decoded, and an access set up
       earlier waits with ``apb_pready`` low and then completes normally. The
       APB side then sends the default configuration, which the core applies
       at its next start of frame.
   * - ``rst_n`` low with ``HOLD`` set
     - the core's copy of ``HOLD`` clears with the rest of its copy, and the
       coefficients in use and any pending ones reset to 0. ``CTRL`` keeps
       ``HOLD`` set, and the configuration sent after the reset carries it, so
       the first frames after the reset are held. The coefficients stay 0
       until a frame with ``HOLD`` clear takes a solve.
   * - ``apb_presetn`` low with ``HOLD`` set
     - ``HOLD`` returns to 0 in ``CTRL`` with the other configuration bits.
       The core keeps its copy with ``HOLD`` set, and keeps holding the
       coefficients, until the default configuration arrives after the reset
       ends. That configuration has ``ENABLE`` low, so the first start of frame
       that takes it sets the coefficients to 0.
   * - ``rst_n`` and ``apb_presetn`` low together with ``HOLD`` set
     - ``HOLD`` returns to 0 in ``CTRL`` and in the core's copy, and the
       coefficients reset to 0. Whichever reset ends first, the core takes the
       default configuration, with ``ENABLE`` and ``HOLD`` low.

The APB side samples the core's held reset, and in releases 1.2, 2.4 and 3.2
also the ``rst_n`` pin, through two-flop synchronizers on ``apb_pclk``. It sees a
change of either from the third ``apb_pclk`` edge after the change, or the
fourth if the change comes close to an edge. The held reset falls at the
fourth ``clk`` edge after ``rst_n`` falls and rises at the twelfth after
``rst_n`` rises, one edge later if the pin changes close to an edge. A core
access is decoded at the edge that ends its setup phase. It is refused if the
APB side then sees both the held reset and the pin low (releases 1.2, 2.4 and
3.2), or the held reset low (the other releases).

In releases 1.2, 2.4 and 3.2 a core access is therefore refused from the third
``apb_pclk`` edge after the held reset falls to the second edge after
``rst_n`` rises, each one edge later if the change comes close to an edge.
With ``clk`` at 135 MHz the held reset falls 22 to 37 ns after ``rst_n``, so
at 50 MHz the refusal starts at the fourth or fifth ``apb_pclk`` edge after
``rst_n`` falls, and at the sixth at the latest. With ``clk`` at 115 MHz it
falls 26 to 44 ns after ``rst_n``, and the refusal starts at the fourth to
sixth edge, and at the seventh at the latest. An access decoded after
``rst_n`` falls and before then is started and then aborted. In the other releases the refusal lasts to
the second ``apb_pclk`` edge after the held reset rises, or the third.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - correlator read and APB pilot access in the same cycle
     - the correlator reads; the APB access waits for a free cycle
   * - APB pilot read during a header
     - returns the addressed word; the correlator's word is unaffected
   * - APB pilot write during a header
     - written in a free cycle; the mask is cleared and the current frame's
       slot stays invalid. The frame's pass still runs once its pair has
       arrived, over the cleared mask, and counts a skip in ``SKIPS``
   * - correlator write and averager read on one segment store
     - the correlator writes; the read is lost only when the pass is being
       abandoned
   * - start of frame during a pass, of an enabled or a disabled frame
     - the pass is abandoned and counted in ``ABANDONED``
   * - start of frame within the header, or at most 5 ``clk`` cycles after
       its last beat
     - the cut frame's slot stays invalid; the new frame starts normally. The
       cycles are counted between the edges at which the two beats leave the
       input skid buffer, which with the buffer empty are the edges after
       those that accept them. A later start leaves the slot valid if the
       frame's pass has started, which needs its pair (section Carrier
       recovery)
   * - solve ends in the cycle that a start of frame enters the multiply stage
     - the new coefficients apply from the following start of frame, or are
       discarded there if that frame has ``HOLD`` set
   * - configuration copy loaded in the cycle of a start of frame
     - the frame takes the old copy; the new one applies from the following
       start of frame
   * - pilot write or disabled frame in the cycle that a solve ends, or a
       pass ends
     - the pilot write or the disable wins: the solve's result is dropped
       and not counted, and the pass starts no solve and counts no skip
   * - pilot write in the cycle that pending coefficients would apply
     - the pending coefficients are cancelled; the coefficients in use stay
   * - ``HOLD`` written around a start of frame
     - applied like any configuration bit. A write completed at least 600 ns
       before the start of frame is accepted applies to that frame. A write
       completed later applies to that frame or from a later one. Setting and
       clearing ``HOLD`` follow the same rule
   * - ``HOLD`` written while a configuration transfer is in flight
     - the transfer in flight carries the value held when it started. A
       further transfer carries the new value, which applies from the first
       start of frame after it reaches the core
   * - ``ENABLE`` and ``HOLD`` changed by one ``CTRL`` write
     - both travel in one transfer and apply from the same start of frame.
       Setting both on a disabled block keeps the coefficients at 0 for as
       long as ``HOLD`` stays set. Clearing ``ENABLE`` with ``HOLD`` set still
       sets them to 0
   * - solve ends in the cycle that a start of frame with ``HOLD`` set enters
       the multiply stage
     - the coefficients in use stay. The solve's end wins over the start's
       clear, so its coefficients stay pending. They apply from the following
       start of frame if that frame has ``HOLD`` clear, and are discarded there
       if it has ``HOLD`` set
   * - coefficients pending from an earlier solve when a start of frame with
       ``HOLD`` set enters the multiply stage
     - the start discards them and the coefficients in use stay. The
       discarded ones never apply, even if the next frame has ``HOLD`` clear.
       ``SOLVES`` has counted the solve
   * - start of frame with ``ENABLE`` low and ``HOLD`` set
     - the coefficients in use and any pending ones clear to 0 and a running
       pass or solve is cancelled, as with ``HOLD`` clear. If the block is
       enabled again with ``HOLD`` set, the coefficients stay 0 until a frame
       with ``HOLD`` clear takes a solve
   * - ``CLEAR`` and a counter increment in the same cycle
     - the clear wins; the event is not counted
   * - read of ``SATURATED`` during an output stall
     - returns the count including the clipped symbols, up to 4L, that the
       output stage holds and the combiner has not taken
   * - ``CLEAR`` during an output stall
     - the clipped symbols already counted are lost from the count, although
       they are still transferred. Symbols that enter the output stage after
       the clear are counted
   * - ``CLEAR`` in the cycle that a clipped symbol enters the output stage
     - the clear wins; the symbol is transferred but not counted
   * - two clipped symbols entering the output stage with ``SATURATED`` at
       65,534
     - the count stops at 65,535
   * - carrier-recovery pair during a pass, or before the next start of frame
     - ignored
   * - carrier-recovery pair in the cycle that a pass starts
     - ignored; the pass uses the pair taken before it
   * - spreading factor code 3
     - taken as spreading factor 4

Release 3.0
-----------

Release 3.0 (``xpic_l2_wide``) is release 2.3 with its six SRAMs replaced by
three wider ones (block specification, section Three wide SRAMs (release
3.0)). Nothing at the ports changes except the pin positions. The ports,
their widths and clocks, the registers, the rates, the latency and the port
budgets are those of release 2.3, and every row of this page holds for it in
every cycle from either reset on, ``apb_pready`` wait states included. The
``PILOT`` word keeps its layout, with polarization 0's word in bits 15 to 0
and polarization 1's in bits 31 to 16, now held together in one macro.

Release 3.0 has an outline of its own, so its pins keep their sides, order
and layers but not their positions, and the integration notes give its pin
table (section Release 3.0 pin table). It is therefore not a drop-in for
release 2.3, and you must route the chip to its own outline and pins. Its
scan chains are stitched by location in its own layout, so test patterns
must be written for them.
