Metal-only change trial
=======================

The trial shows that the derivative's spare cells and a router that holds
every other net can make a logic change in the metal layers alone. It ran on
a copy of the routed derivative of ``l2-f15fbd9`` (``make l2-metal-trial``,
``flow/metal_trial.tcl``), and the change was not kept.

The change
----------

The spare buffer of group 69 (``spare_69_buffer``, ``sg13g2_buf_8``), the
nearest free one at 12.3 um, was put into the net ``u_apb_regs/pa_wdata[15]``
ahead of one of its loads, ``u_correlator/pilot0_din[15]``. The buffer's
input left its tie net ``spare_69_low_1`` for the functional net, and the load
moved to a new net ``spare_69_buffer_out``. No cell was added, moved or
resized. The net runs from flip-flop to flip-flop with 7.7 ns of setup slack,
so the buffer changes no function and no critical path.

How it was routed
-----------------

In a scratch session read from the DEF, each of the 44,543 unchanged nets
had its wiring turned into special wiring (1,151,176 boxes and vias) and was
marked special, so the router took it as fixed. The three changed nets were
then routed globally and in detail, and their new wiring was spliced into a
copy of the start DEF, in which every other net keeps its wiring byte for
byte. A plain detailed route on the routed database moves neighbouring wires
to clear the spacing of new routes, which release 1.1 showed (2,854 nets
moved to reroute 480).

::

   metal_trial: 44543 nets held as special wiring, 1151176 boxes
   metal_trial: 3 nets routed in detail (spare_69_low_1, u_apb_regs\/pa_wdata\[15\], spare_69_buffer_out)
   metal_trial: 114.42 um of wire on the changed nets, 107.31 um before, 7.11 um added
   metal_trial: 0 DRC markers from the router
   splice_def: 3 nets differ from the start, 0 faults
   PASS  frozen       10 of 10 items passed, 175 s
   metal_trial: 3 nets rerouted; the configuration's goal allows at most 3, which a frozen-only run does not judge

The frozen check of ``signoff/xpic_l2_trial.toml`` keeps ports, logic, clock
tree, placement, base layers, pins, pin order and outline, and the wires and
vias of TopMetal1 and TopMetal2. Every item passed with no change, and the
figures were 0 cells added, removed, resized and moved, and 3 nets rerouted.
The router's first pass left one Metal1 short, which its next pass cleared.
The session took 10 s on 4 threads, the splice 9 s and the frozen check 175 s.

Three faults were met on the way:

- The first frozen run could not read the netlist, because each spare tie
  cell and its net had the same name. That was the fault of the derivative's
  first full pass (record "Two-lane derivative, first full pass").
- ``write_def`` stopped on the held special wiring, since the router's small
  patches cannot be written as special paths. The session drops the held
  wiring before it writes, and only the changed nets are taken from it.
- The derivative was rebuilt while one trial ran. The splice's comparison of
  the cells caught it, and the trial now copies its start first and compares
  it again before the frozen check.

The trial was repeated on the layout of ``l2-46f884d``, whose loops were
routed again, with the same change, the same three nets and the same verdict
(run ``trial-46f884d``, ``PASS  frozen  10 of 10 items passed, 209 s``).

It was repeated once more after the release run, in the same clone, on the
layout of ``release2-1bf22d5`` (run ``trial-1bf22d5``), with the same change,
the same three nets and the same verdict (``PASS  frozen  10 of 10 items
passed, 164 s``, 44,543 nets held as 1,151,336 boxes).

``make l2-metal-trial-fault`` moves a point of one unchanged net in the
trial's DEF, and the splice's comparison fails on it.

Not run on the trial: routing, DRC, LVS, antennas and timing by the sign-off
command, and no GDS was written. The new wiring was checked by the router's
own DRC. A run of the frozen check alone leaves the configuration's goal on
nets rerouted out, so the figure is shown beside the bound and not judged. The
choice of net and load is written into the script.
