Sign-off
========

Both levels are signed off by the sign-off command, configured in
``signoff/ldpc_core.toml`` and ``signoff/ldpc_top.toml``, and by a few scripts
of our own for what that command does not judge. ``make signoff`` runs all
of it from empty level folders. The targets are in ``flow/signoff.mk``, which is
read after ``flow/route.mk``.

Every corner of both configurations names the kit's current cell Liberty
(revision 0.1.4) through its corner entries, so that synthesis, the flow,
flat timing and sign-off time one library. Before release 1.1 sign-off read
the flow platform's older copy (0.1.3), whose cells are faster.

What make signoff runs
----------------------

The steps run in this order. A failed step does not stop the later ones,
except the layout, without which none of them can run. Each step logs into
``build/signoff/steps/``, and ``summary.txt`` there lists every step with its
result and time. A sign-off level is ``OPEN`` when every check that failed is
listed in ``signoff/pending``. The target fails if any step fails, and ends
``OPEN`` rather than ``PASS`` while a level is open.

.. list-table::
   :header-rows: 1

   * - step
     - target
     - holds
   * - layout
     - ``gds-core abstract-core gds-top``
     - both levels from synthesis to GDS, the ECO rounds included, and the
       core's LEF and Liberty views
   * - signoff-core
     - ``signoff-core``
     - ``signoff run`` on ``ldpc_core``
   * - signoff-top
     - ``signoff-top``
     - ``signoff run`` on ``ldpc_top``, which needs the core's run to pass
   * - scan-sim
     - ``scan-sim-core scan-sim-top scan-reset-in-shift``
     - a pattern shifted through every chain of the placed netlists, with the
       clock gates held open and the SRAMs off (see the scan notes), and each
       reset port pulsed in mid-shift, which the reset assertion must catch
   * - xreset
     - ``xreset-core xreset-top``
     - four-state RTL runs in which no control output is unknown after reset
   * - flat-timing
     - ``flat-timing``
     - setup and hold across the hierarchy, below
   * - bank-map
     - ``bank-map``
     - the bank map against every edge address of the reference model
   * - decap
     - ``decap-missing``
     - the core's finishing stage on its ECO database stripped of fill and
       decap, which must stop on its decap count
   * - proofs
     - ``survivor-proofs survivor-proofs-broken``
     - the equivalence proof of the one surviving mutant that is proved
       (``doc/testbench.rst``), and the same proof failing on a change that
       matters
   * - floorplan
     - ``ci-core-floorplan ci-top-floorplan final-top-floorplan SCAN_STITCHED=1``
     - floorplan and scan targets of both levels, chains included, after
       global placement and again on the finished layouts, where the spare
       flops are counted apart from the scan cover
   * - exceptions
     - ``exception-report``
     - the endpoints under each timing exception of the top, per mode
   * - views
     - ``views``
     - the hand-off views, below
   * - pictures
     - ``route-pictures``
     - the routed layout pictures of both levels, in ``runs/``
   * - antenna-strict
     - ``antenna-strict antenna-strict-bad``
     - the stricter antenna check, below, of both levels' GDS, and the same
       check failing on a small bad layout; it starts beside the other steps
       once the layout step has ended, and the step waits for it, so its
       logged time is only what was left

The design is signed off when the two ``signoff run`` steps end in
``SIGNOFF PASS`` and every other step passes. Each ``signoff run`` process is
held to ``SIGNOFF_MEMORY_GB`` (32), because the mutant check's survivor proof
grows until memory runs out and could take another check's process down with
it. The check tolerates a proof that stops, and its survivors then count as
survivors. ``make signoff SIGNOFF_RECORD=--record`` writes the figures of the
run to ``runs/signoff.csv``; a plain run compares its figures with that file
(sign-off's ``record`` check, within 2%).

Stricter antenna check
----------------------

The kit's antenna deck takes a net as protected once any diode joins it, at
whatever metal. A diode that only a higher metal reaches does not protect
the gate while the lower metals are etched, so the deck passes such a net
although its lower metals may break the ratio. This matters most on the nets
into the cores, whose gates and drivers lie in the core's GDS, and on the
nets that the router repaired with jumpers. ``scripts/antenna_strict.py``
writes a run-time copy of the kit's deck into ``build/checks/antenna/`` with
three edits: each layer's ratio also sees the diode area joined up to that
layer, counts only where none is joined yet, and every net is held to the
limit without a diode (200, ``Ant.b``). Each edit must match the kit's deck
exactly once, so a changed deck stops the check rather than leaving the
stock rule in place. ``make antenna-strict`` runs the copy with KLayout on
the finished GDS of the core and the top (four tiling threads each, about 22
minutes for the core and 51 for the top, mostly on one core),
and fails on any reported item, on a report that is missing, unreadable or
lacks a rule's category, and on a deck that stops. ``make
antenna-strict-bad`` draws a small layout whose gate has 400 times its area
in Metal1, with a diode joined only on Metal2, and the stricter copy must
report ``Ant.b_Metal1`` on it; it reports ``Ant.b`` on every metal, since
the ratios add up. The kit's own deck, run once on that layout by hand,
passed it. CI runs the bad case too.

Nothing of the deck is kept in the project; sign-off's own ``antenna``
check is unchanged and still decides the level.

Flat timing
-----------

Sign-off times the top against the core's Liberty view, so the paths inside
the cores and the wires on both sides of a core port are never timed together
at the top. ``scripts/flat_timing.tcl`` times the whole design flat in the
router's timer, one mode and corner a run. It reads:

- the routed netlists that sign-off wrote for each level
  (``OUT/layout/final.v``), with every ``ldpc_core`` instance of the top
  linked to the core's netlist
- the PDK's standard-cell and SRAM Liberty at the corner
- ``constraints/ldpc_top.sdc`` in the mode of the run, with propagated
  clocks
- sign-off's parasitics of the top, and those of the core once for each of
  the four instances, annotated under the instance's path

``make flat-timing`` runs ``func`` and ``shift``, each at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C, SRAM at -55 C). A run
fails on negative setup or hold
slack, on a driver with a load but no parasitics, on an unconstrained
endpoint, and on any other warning of the timer's setup check. Drivers and
ports that reach no load (unused SRAM read ports and the AXI4-Lite data bits
that the register file ignores) are left out of the last three checks. The
script also reports the worst paths through the core ports, which neither
level times with parasitics on both sides. The reports go to
``build/flat/MODE/CORNER/``.

The port budgets count from the mean ``clk`` arrival over every register. In
the flat design this includes the cores' registers, and at the slow corner the
mean comes to 2.570 ns against 2.565 ns in the top's own run, so the port
paths are timed against nearly the same reference.

Release 1.2 ECO
---------------

Release 1.2 was a metal-only ECO of the routed release 1.1 top, with its own
configuration, a ``[frozen]`` table and goals of no added, removed or moved
cell. From release 1.3 on, its changes are part of the RTL and the top is
laid out again from it, so ``make signoff`` no longer runs the ECO. Its
patches, stage, edits, configuration and checks are kept in ``eco/``
(``eco/README.rst``), and ran at commit ``929c344`` (run 018,
``runs/018-input-pending.rst``). That configuration stayed ``SIGNOFF OPEN``:
its frozen check counted the two spare ``REVISION`` tie cells that the ECO
connected as added, although both stood in the start layout at the same
places, and the project's own count of the start and final components found
no cell added, removed, moved or resized (``runs/018-input-pending.rst``,
"After the run").

Hand-off views
--------------

``make views`` copies the views of both levels into ``build/views/`` and
fails if any is missing. Layout and abstract come from the flow. Netlists,
parasitics and constraints come from sign-off, so they belong to the layout
that sign-off judged. Each mode's SDC is the set of constraints as sign-off
read them at the slow corner. Its port delays name that layout's reference
registers.

.. list-table::
   :header-rows: 1

   * - view
     - core
     - top
   * - GDS
     - ``ldpc_core.gds``
     - ``ldpc_top.gds``
   * - LEF
     - ``ldpc_core.lef``
     -
   * - Liberty
     - ``ldpc_core_slow.lib``, ``ldpc_core_typ.lib``, ``ldpc_core_fast.lib``
     -
   * - netlist
     - ``ldpc_core.v``
     - ``ldpc_top.v``
   * - SPEF
     - ``ldpc_core_slow.spef``, ``ldpc_core_typ.spef``, ``ldpc_core_fast.spef``
     - ``ldpc_top_slow.spef``, ``ldpc_top_typ.spef``, ``ldpc_top_fast.spef``
   * - SDC
     - ``ldpc_core_func.sdc``, ``ldpc_core_shift.sdc``
     - ``ldpc_top_func.sdc``, ``ldpc_top_shift.sdc``

The typical SPEF is extracted at 1.20 V and 25 C. The Liberty views are
characterized from the routed core, each corner in a run of its own.

What was run
------------

For release 1.3, ``make signoff SIGNOFF_RECORD=--record`` ran as a whole
from a clean checkout of commit ``b336aaf`` (run 019, 35 minutes). Both
levels gave ``SIGNOFF PASS``, the top's ``faults`` check caught all four
planted faults, and every other step passed (``runs/019-reset-order.rst``).
A plain ``make signoff`` of commit ``510e694``, which holds run 019's
figures, gave the same lines with ``record`` passing for both levels (run
020, 35 minutes).
Runs 014 to 018 below built release 1.1 and the release 1.2 ECO.

For release 1.2, ``make signoff SIGNOFF_RECORD=--record`` ran as a whole from
a clean checkout of commit ``fcabb7b`` (run 014, 126 minutes). Both levels
of 1.1 gave ``SIGNOFF PASS``, the ECO's configuration ``SIGNOFF OPEN`` on the
listed goal, and every other step passed (``runs/014-release-1.2.rst``).
A plain ``make signoff`` of commit ``7e41906`` on version 1.6d of the
sign-off command (run 015, 128 minutes) gave the same lines with ``record``
passing for all three configurations, and the same figures and routed pictures
(``runs/015-release-check-1.2.rst``).
A plain ``make signoff`` of commit ``428f500``, which adds the stricter
antenna check, gave the same again, and that check found no item in any of
the three GDS files (run 016, 135 minutes, ``runs/016-antenna-strict.rst``).
A plain ``make signoff`` of commit ``216c4ce``, which doubles the top
configurations' time-outs (``patience = 2``), gave the same lines, figures
and pictures again (run 017, 121 minutes, ``runs/017-time-outs.rst``).
A plain ``make signoff`` of commit ``929c344``, whose release 1.2 bench
reads ``STATUS.input_pending`` at the edge where the interface note has it
rise and whose ECO configuration plants a late bit as a fault, gave the same
lines, figures and pictures again, with the ECO's ``faults`` check passing
2 of 2 (run 018, 124 minutes, ``runs/018-input-pending.rst``).

``make signoff SIGNOFF_RECORD=--record`` ran as a whole from a clean checkout
of commit ``4444c1c`` (run 010, 84 minutes), and every step passed with both
levels at ``SIGNOFF PASS``. Flat timing was first run on the layouts of run
008, where the slow corner failed by 0.162 ns on the core's path from the
accumulator's ``entry_select_q[2]`` into ``parity[4]``, 38 cells deep, in all
four cores. Sign-off timed the same path at 0.126 ns inside the core, because
it reads the flow platform's copy of the cell Liberty (revision 0.1.3) while
the flow and this script read the PDK's (revision 0.1.4), whose cells are
slower. The accumulator now registers the backward step's sums before the v3
decision and the parity, and flat timing passes:

.. list-table::
   :header-rows: 1

   * - corner
     - flat setup (ns)
     - flat hold (ns)
     - through core ports, setup / hold (ns)
   * - slow, run 010
     - 0.407
     - 0.294
     - 1.434 / 0.876
   * - fast, run 010
     - 2.726
     - 0.084
     - 3.095 / 0.257

Each corner took 11 to 12 s with four threads, with no loaded driver left
without parasitics and no unconstrained endpoint.

Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - no core SPEF
     - both corners stop on the missing file
   * - core SPEF cut to half of its nets
     - 82,992 loaded drivers without parasitics, hold -0.578 ns at slow
   * - ``clk`` period of 7.8 ns
     - slow setup -0.836 ns, fails
   * - ``m_axis_*`` output delays removed
     - 40 unconstrained endpoints at each corner, fails
   * - top sign-off folder without parasitics or timing
     - ``views`` lists five missing files and fails

Not run: flat timing at the typical corner or in ``shift`` mode.
