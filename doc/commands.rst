Running the XPIC flow
=====================

You build and sign off every release of the XPIC block with make, from the
top of a clone. Release 1.0 builds in ``build/xpic/``, and each later release
in a folder of its own, with targets that carry the release's prefix. The
README gives the tools that must be installed and the few commands that you
need first.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - command
     - what it does
     - time
   * - ``make ci``
     - the test command, which runs the lock and bench of every release,
       mutants and coverage of 1.0, 1.1, 2.0, 2.1 and 3.0, early flow and
       checks of 1.0, 2.0 and 3.1, 3.0's lock-step and held-term checks,
       3.1's lock and design check, and the lock, design check and bench of
       3.2, 2.4 and 1.2.
       Release 2.3's mutants, coverage, lock-step check and early flow run in
       ``make fast-signoff``, and
       release 3.0's early flow in ``make wide-signoff``.
     - 8 to 14 min
   * - ``make final``
     - release 1.0 from synthesis to GDS in ``build/xpic/``
     - 6 min
   * - ``make handoff``, ``make eco-handoff``
     - hand-off views of 1.0 or 1.1, checked against the layout
     - 1 min after the layout
   * - ``make signoff``
     - release 1.0: ``final``, the sign-off run, hand-off views and own checks
     - 25 min
   * - ``make eco-final``
     - release 1.1: patched copy, change list and ECO stage in
       ``build/xpic_eco/``
     - 6 min after ``final``
   * - ``make eco-signoff``
     - release 1.1, as ``make signoff``, with the bench at two lanes
     - 20 min after ``final``
   * - ``make synth bench CHIP_LANES=2``
     - the released RTL at two lanes, synthesis and twelve bench runs
     - 1 min
   * - ``make l2-final``
     - the derivative from synthesis to GDS in ``build/xpic_l2/``
     - 15 min
   * - ``make l2-signoff``
     - the derivative, as ``make signoff``, with the planted view faults and
       the port slack table
     - 46 min
   * - ``make l2-TARGET``
     - any target above on the derivative, such as ``l2-place``
     -
   * - ``make l2-metal-trial``
     - a metal-only change on a copy of the routed derivative
     - 3 min after ``l2-final``
   * - ``make hold-layout``
     - release 2.1: the change list on a copy of the routed derivative in
       ``build/xpic_l2_metal/``
     - 1 min after ``l2-final``
   * - ``make hold-signoff``
     - release 2.1, as ``make l2-signoff``, with the mask list, the spare use
       and the gate-level hold runs
     - 52 min, 25 after ``l2-final``
   * - ``make hold-TARGET``
     - any target above on release 2.1's folder, such as ``hold-bench``
     -
   * - ``make lp-final``
     - release 2.2 from synthesis to GDS in ``build/xpic_l2_lp/``
     - 17 min
   * - ``make lp-lockstep``
     - release 2.2's RTL against 2.1's, side by side on the bench and random
       runs
     - 2 min
   * - ``make lp-signoff``
     - release 2.2, as ``make l2-signoff``, with the pin check, the gate-level
       runs, the lock-step check, the power budget, the stream-window power and
       the early flow, whose placement checks CI no longer runs for 2.2
     - 90 min, with 2.0's layout for the pin check
   * - ``make lp-TARGET``
     - any target above on release 2.2's folder, such as ``lp-place``
     -
   * - ``make timing-budget-lp``
     - release 2.2's routed layout timed at 135 MHz on the sign-off's
       extraction, failing endpoints grouped by path class
     - 3 min after ``lp-final``
   * - ``make fast-final``
     - release 2.3 from synthesis to GDS in ``build/xpic_l2_fast/``
     - 18 min
   * - ``make fast-lockstep``, ``make fast-lockstep-fault``
     - release 2.3's RTL against 2.2's, side by side on the bench and random
       runs, and with a partial product planted a cycle late
     - 1 min each
   * - ``make fast-signoff``
     - release 2.3, as ``make lp-signoff``, with the planted lock-step fault
       and the early flow (placed floorplan check, equivalence and early
       sign-off), which CI no longer runs for 2.3
     - 90 min, with 2.0's layout for the pin check
   * - ``make fast-TARGET``
     - any target above on release 2.3's folder, such as ``fast-place``
     -
   * - ``make fast-lock-bench``
     - release 2.3's lock, design file and bench alone, as CI runs them
     - 2 min
   * - ``make wide-final``
     - release 3.0 from synthesis to GDS in ``build/xpic_l2_wide/``
     - 13 min
   * - ``make wide-lockstep``, ``make wide-lockstep-fault``
     - release 3.0's RTL against 2.3's, side by side on the bench and random
       runs, and with a segment word's halves or the pilot word's polarizations
       swapped
     - 2 min each
   * - ``make wide-pins``, ``make wide-pins-fault``
     - release 3.0's pins against its own table ``wide/pins.csv``, and with one
       pin moved
     - 1 min after the layout
   * - ``make timing-budget-wide-placed``, ``make timing-budget-wide``
     - release 3.0's placed layout after the clock tree, or its routed layout
       on the sign-off's extraction, by path class with each SRAM's lead, read
       and input hold
     - 2 min after the layout
   * - ``make wide-held``, ``make wide-held-fault``
     - release 3.0's twelve bench runs with the held-term checker bound into
       the averager, and with a segment write moved into the held cycle or onto
       a read
     - 1 min each
   * - ``make wide-signoff``
     - release 3.0, as ``make fast-signoff`` without the pin check against
       release 2.0, with its own pin table, lock-step faults, held-term check,
       power budget and stream-window power, and its early flow (placed
       floorplan check, equivalence and early sign-off), which CI no longer
       runs
     - 40 min
   * - ``make wide-TARGET``
     - any target above on release 3.0's folder, such as ``wide-place``
     -
   * - ``make wideb-netlist``
     - release 3.1's synthesized netlist and grid stage against release 3.0's,
       byte for byte; every ``wideb-`` target runs it first
     - 1 min
   * - ``make wideb-final``
     - release 3.1 from synthesis to GDS in ``build/xpic_l2_wide_b/``, with
       the clock tree and global route on spaced global routes
     - 40 min
   * - ``make wideb-stage-margins``
     - release 3.1's stage timing in both modes against its routed layout on
       the sign-off's extraction, held to ``flow/stage_margins.csv``
     - 3 min after the layout
   * - ``make wideb-rc-groups``, ``make wideb-rc-groups-fault``
     - the RC correlation by spacing rule, and with the spaced nets'
       extracted capacitance scaled by 1.3
     - 1 min each after the layout
   * - ``make wideb-lef``, ``make wideb-lef-fault``
     - release 3.1's abstract against release 3.0's (release 3.0's views are
       built first), and with one pin moved and one turned
     - 20 min, then 1 min
   * - ``make wideb-final WIDEB_PLACE_SEED=N THREADS=2``
     - a calibration layout with placement seed N in
       ``build/xpic_l2_wide_b_seedN/``; the release's layout never sets it
     - 50 min
   * - ``make wideb-signoff``
     - release 3.1, as ``make wide-signoff`` on its own layout, with the
       netlist and LEF compared with release 3.0's and the RC correlation by
       spacing rule; the lock-step and held-term checks are release 3.0's,
       whose sources it shares
     - 75 min
   * - ``make wideb-TARGET``
     - any target above on release 3.1's folder ``build/xpic_l2_wide_b/``,
       after its synthesized netlist and grid stage are compared with release
       3.0's
     -
   * - ``make access-layout``
     - release 3.2: release 3.1's layout, the patched copy in
       ``build/xpic_l2_wide_b_eco/src/``, its synthesis, the change list
       against release 3.1's routed netlist and the ECO stage in
       ``build/xpic_l2_wide_b_eco/change/``
     - 45 min, 3 min after ``wideb-final``
   * - ``make access-final``
     - release 3.2's ECO layout with its GDS, views and picture
     - 5 min after ``wideb-final``
   * - ``make access-gates``, ``make access-lef``
     - the bench's clock-gate and reset runs on release 3.2's final netlist,
       and its abstract against release 3.1's
     - 10 min, 5 min after the layouts
   * - ``make access-function``
     - release 3.2's lock, design file and bench, as CI runs them
     - 5 min
   * - ``make access-signoff``
     - release 3.2, the sign-off command with its frozen table against release
       3.1's layout, hand-off views and their faults, the abstract against
       release 3.1's, floorplan and scan, four-state, gate-level runs, RC
       correlation, the ECO stage's margin, port slack and power budget
     - 75 min, with release 3.1's layout
   * - ``make access-TARGET``
     - any target above on release 3.2's folder ``build/xpic_l2_wide_b_eco/``
     -
   * - ``make access24-layout``, ``make access12-layout``
     - release 2.4 or 1.2: the released layout of release 2.3 or 1.1, the
       patched copy, its synthesis, the change list against the released
       routed netlist and the ECO stage in the release's ``change/`` folder
     - 2 min after ``fast-final`` or ``eco-layout``
   * - ``make access24-final``, ``make access12-final``
     - the ECO layout of release 2.4 or 1.2 with its GDS, views and picture
     - 1 min after the ECO layout
   * - ``make access24-function``, ``make access12-function``
     - the lock, design file and bench of release 2.4 or 1.2, as CI runs them
     - 3 min
   * - ``make access24-signoff``, ``make access12-signoff``
     - release 2.4 or 1.2, the sign-off command with its frozen table against
       the released layout, hand-off views and their faults, the abstract
       against the released one, floorplan and scan, four-state, gate-level
       runs, RC correlation, the ECO stage's margin, port slack and power
       budget
     - 15 and 10 min after the released layout
   * - ``make access24-TARGET``, ``make access12-TARGET``
     - any target above on the folder of release 2.4
       (``build/xpic_l2_fast_eco/``) or 1.2 (``build/xpic_eco_access/``)
     -

Stopped sign-off steps
----------------------

When a full disk or a lack of memory stops a sign-off step, you start it again
from a new clean clone, never in the clone that it stopped in. Each step of
``checks/signoff.sh`` runs with a scratch folder of its own, which it removes
when it ends.

Layout pictures
---------------

``make wide-readme-picture`` draws the README's picture of release 3.0. The
release notes show the earlier releases' pictures, which these commands draw:

* ``make readme-picture`` (1.0)
* ``make eco-readme-picture`` (1.1)
* ``make l2-readme-picture README_PICTURE=doc/images/xpic_l2_routed.png`` (2.0)
* ``make lp-readme-picture`` (2.2)
* ``make fast-readme-picture`` (2.3)
