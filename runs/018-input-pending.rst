018 Rise of STATUS.input_pending, and the release check again
=============================================================

A fault that drops the FIFO-word term from ``STATUS.input_pending``
(``!read_empty ||``) makes the bit follow the beat registers alone. A word
that finds the beat registers empty is loaded into them on the next ``clk``
edge, so the bit then rises one ``clk`` cycle late and the value is the same
at every other time. Every run of the release 1.2 bench passed with it,
because the interface note gave no delay from an accepted beat to the bit
and the bench read the bit only where its value held for a long time.

Commit ``929c344`` gives the delay in the interface note. Counting from the
first ``clk`` edge at least a flop's setup time after the ``dmd_clk`` edge
that takes a beat, the bit is 1 for every read accepted from the third such
edge until the frame assembler takes the beat, which is the fourth edge at
the earliest. The patched bench now steps the first 24 beats of a frame in
``registers`` one at a time, and where a beat finds the read side empty and
its third edge is an ``axil_clk`` edge, a ``STATUS`` read accepted at that
edge must give bit 9 at 1. Fewer than 8 judged beats, or a read accepted at
another edge, fail as bench errors. No RTL, layout, constraint or limit
changed.

- ``registers`` judged 16 of the 24 beats, in the RTL run and in the
  gate-level runs of the synthesis and final netlists. The run grew from
  7,987 to 8,381 ``clk`` cycles.
- The late bit now fails ``registers`` at the first judged beat, and the
  nine other runs pass with it. The ECO's sign-off configuration plants it
  as a fault (``late_input_pending``, ``tests/faults/late_input_pending.py``)
  that its bench check must fail. Its ``faults`` check passed 2 of 2 items,
  first with ``--only lock,design,bench,faults`` on run 017's build and then
  in the whole run below.
- The eleven hand-injected changes of ``doc/testbench.rst`` were run again
  through sign-off's bench check with the new bench. Each fails at least one
  run. Besides the late bit, five of them now fail ``registers`` as well
  (``||`` made ``&&``, ``!read_flush`` inverted, the bit tied to 0 or moved
  to bit 10, and ``STATUS`` bit 9 tied to 0).

Before the run, the ECO's added-cell count was tried again on run 017's
build with ``--only frozen,goals`` and its own ``--out`` (signoff 1.6d, the
same version and help files as before): ``frozen`` passed 5 of 5 items and
``cells_added`` was 2.

Whole run
---------

A plain ``make signoff``, without ``--record``, from a clean checkout of
commit ``929c344`` with ``build/`` a link to an empty folder (124 minutes on
15 cores, nothing else running):

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN ldpc_top_eco (not signed off): 32 passed; open: goals; not applicable: rebuilt
    make signoff: OPEN

``record`` passed for all three configurations (16, 17 and 17 figures).
Every figure in the three reports equals run 017's except the RTL
simulation's CPU time. The final DEF files of the three layouts and the
ECO's final netlist have run 017's checksums, and the four routed pictures
came out equal to the committed ones (the checkout showed no change after
the run). The ECO's ``mutants`` gave 90% (27 of 30) and 80% for control
(16 of 20), and ``coverage`` 99.706% of lines and 98.848% of branches, as in
run 017. Its goals gave ``cells_added`` 2, ``cells_removed`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 23, and ``make eco-cells-unchanged``
counted 0 added, removed, resized and moved of 186,644 cells.

From ``build/signoff/steps/summary.txt``:

::

    layout           PASS    163 s
    signoff-core     PASS   1150 s
    signoff-top      PASS   2930 s
    scan-sim         PASS     42 s
    xreset           PASS      3 s
    flat-timing      PASS     41 s
    bank-map         PASS      2 s
    decap            PASS      3 s
    proofs           PASS     14 s
    floorplan        PASS      3 s
    exceptions       PASS      6 s
    pictures         PASS      9 s
    eco-layout       PASS     36 s
    signoff-eco      OPEN   2919 s
    eco-unchanged    PASS     23 s
    eco-scan-sim     PASS     29 s
    eco-flat-timing  PASS     38 s
    eco-exceptions   PASS      5 s
    eco-views        PASS      1 s
    eco-pictures     PASS      9 s
    antenna-strict   PASS      0 s

Flat timing of the 1.1 top and of the ECO's top gave run 017's slack
(``func``: +0.236 ns setup at the slow corner, +0.105 ns hold at the fast
one; ``shift``: +4.739 ns and +0.105 ns). The stricter antenna check found
no item in the core, the 1.1 top or the ECO's top, and the bad layout failed
it on ``Ant.b_Metal1``. Sign-off's routing check took 448 and 496 s on the
core's two tiles, 1,171 and 1,606 s on the 1.1 top's and 1,180 and 1,463 s
on the ECO's.

What did not run
----------------

- No layout changed, so no ECO round and no ``--record`` run followed.
- The bench's RTL run times in ``doc/testbench.rst`` were not measured
  again in this run; they were measured afterwards (below).
- CI's steps ran separately, on a clean clone of the commit that records
  this run.

After the run
-------------

On run 018's build, with signoff 1.6d (the same version and help files):

- The ECO's added-cell count was tried again with ``--only frozen,goals``
  and its own ``--out``: ``frozen`` passed 5 of 5 items (34 s) and
  ``cells_added`` was 2, so the ``tool:`` row stays. Tried once more on
  2026-12-23, with the command and its help files unchanged since that run:
  ``frozen`` passed 5 of 5 items (35 s) and ``cells_added`` was 2 again.
  Tried a third time later that day, the command (signoff 1.6d) and its help
  files still unchanged, with its own ``--out``: ``frozen`` passed 5 of 5
  items (37 s), ``cells_added`` was 2 and ``nets_rerouted`` 23.
  Tried a fourth time later that day, with the command and its help files
  again unchanged (same version and file dates) and its own ``--out``:
  ``frozen`` passed 5 of 5 items (47 s), ``cells_added`` was 2 and
  ``nets_rerouted`` 23.
  Tried a fifth time later on 2026-12-23, with the command (signoff 1.6d),
  its help files and its program files unchanged since that run, and its
  own ``--out``: ``frozen`` passed 5 of 5 items (54 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a sixth time later that day, the command, its help files and its
  program files again unchanged (same version and file dates), with its own
  ``--out``: ``frozen`` passed 5 of 5 items (51 s), ``cells_added`` was 2
  and ``nets_rerouted`` 23.
  Tried a seventh time later that day, the command, its help files and its
  program files again unchanged (same version and file dates), with its own
  ``--out``: ``frozen`` passed 5 of 5 items (49 s), ``cells_added`` was 2
  and ``nets_rerouted`` 23.
  Tried an eighth time later that day, the command, its help files and its
  program files again unchanged (same version and file dates), with its own
  ``--out``: ``frozen`` passed 5 of 5 items (43 s), ``cells_added`` was 2
  and ``nets_rerouted`` 23.
  Tried a ninth time later that day, the command, its help files and its
  program files again unchanged (same version and file dates), with its own
  ``--out``: ``frozen`` passed 5 of 5 items (53 s), ``cells_added`` was 2
  and ``nets_rerouted`` 23.
  Tried a tenth time on a later day, the command, its help files and its
  program files again unchanged (same version and file dates), with its own
  ``--out``: ``frozen`` passed 5 of 5 items (45 s), ``cells_added`` was 2
  and ``nets_rerouted`` 23.
  Tried an eleventh time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (42 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a twelfth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (45 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a thirteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (56 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a fourteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (55 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a fifteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (39 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a sixteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (45 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a seventeenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (38 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried an eighteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (63 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a nineteenth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (41 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a twentieth time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (47 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a twenty-first time on a later day, the command, its help files and
  its program files again unchanged (same version and file dates), with its
  own ``--out``: ``frozen`` passed 5 of 5 items (64 s), ``cells_added`` was
  2 and ``nets_rerouted`` 23.
  Tried a twenty-second time on a later day, the command, its help files
  and its program files again unchanged (same version and file dates), with
  its own ``--out``: ``frozen`` passed 5 of 5 items (52 s), ``cells_added``
  was 2 and ``nets_rerouted`` 23.
- Three trial copies of the start DEF, each given as the final layout
  (``-D flow=`` a scratch folder, ``--only frozen,goals``, not committed):
  with a comment line added, every figure was 0; with one net added that
  joins only ``spare_revision_0``'s output, ``cells_added`` was 1; with
  ``REVISION`` bit 2's tie cell taken off its net, ``cells_removed`` was 1.
  ``frozen`` passed 5 of 5 items and ``nets_rerouted`` was 0 in all three.
- Sign-off's bench check alone (``--only bench``) ran three times for each
  top configuration in turn, at machine loads of 0.4 to 2.6. Every run
  passed 15 of 15 items with 1,342 and 3,390 cycles. ``rtl_simulation_s``
  was 21.5, 27.6 and 32.5 s for release 1.1 and 23.6, 32.2 and 27.9 s for
  release 1.2 (``doc/testbench.rst``, "Run time and what was not run").
