016 Stricter antenna check, and the release check again
=======================================================

The kit's antenna deck takes a net as protected once any diode joins it,
even a diode that only a higher metal reaches, so it can pass a net whose
lower metals break the ratio while they are etched. Nets into the cores,
whose gates and drivers lie in the core's GDS, and nets that the router
repaired with jumpers are where that could hide. Commit ``428f500`` adds a
project check that runs a run-time copy of the kit's deck with each layer's
ratio counted only where no diode is joined yet, and every net held to the
limit without a diode (``doc/signoff.rst``, "Stricter antenna check").
``make signoff`` runs it on the three finished GDS files beside the ECO's
steps.

Before the check was committed, the same edits of the deck were run by hand
on the GDS files of run 015 (commit ``7e41906``): no item in the core (22
minutes), the 1.1 top or the ECO's top (51 minutes each).

Whole run
---------

A plain ``make signoff``, without ``--record``, from a clean checkout of
commit ``428f500`` with ``build/`` a link to an empty folder, on version 1.6d
of the sign-off command (135 minutes on 15 cores, nothing else running):

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN ldpc_top_eco (not signed off): 32 passed; open: goals; not applicable: rebuilt
    make signoff: OPEN

``record`` passed for all three configurations (16, 17 and 17 figures), so
every recorded figure equals run 014's within the file's six significant
digits. The routed pictures that the run draws into ``runs/`` came out
equal to the committed ones byte for byte (the checkout showed no change
after the run). The ECO's goals gave ``cells_added`` 2,
``cells_removed`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 23, as in runs
014 and 015; the ``tool:`` row in ``signoff/pending`` stays.

From ``build/signoff/steps/summary.txt``:

::

    layout           PASS    171 s
    signoff-core     PASS   1378 s
    signoff-top      PASS   3145 s
    scan-sim         PASS     61 s
    xreset           PASS      3 s
    flat-timing      PASS     44 s
    bank-map         PASS      3 s
    decap            PASS      4 s
    proofs           PASS     15 s
    floorplan        PASS      4 s
    exceptions       PASS      7 s
    pictures         PASS     12 s
    eco-layout       PASS     41 s
    signoff-eco      OPEN   3116 s
    eco-unchanged    PASS     28 s
    eco-scan-sim     PASS     38 s
    eco-flat-timing  PASS     40 s
    eco-exceptions   PASS      7 s
    eco-views        PASS      1 s
    eco-pictures     PASS     11 s
    antenna-strict   PASS      0 s

Flat timing of the 1.1 top and of the ECO's top gave run 015's slack in
every mode and corner (``func``: +0.236 ns setup at the slow corner, +0.105
ns hold at the fast one; ``shift``: +4.739 ns and +0.105 ns).

Stricter antenna check
----------------------

Started at the end of ``eco-layout`` (22:41:52) beside ``signoff-eco``:

::

    PASS antenna-strict-bad: the bad layout fails on Ant.b_Metal1
    PASS antenna-strict: ldpc_core: 0 items in 31 categories
    PASS antenna-strict: ldpc_top: 0 items in 31 categories
    PASS antenna-strict: ldpc_top: 0 items in 31 categories
    PASS antenna-strict: ldpc_core ldpc_top ldpc_top_eco

The two ``ldpc_top`` lines are the 1.1 top and the ECO's top, whose GDS
cells share the name; the PASS line now names the report file as well
(a change to the printed line only, after this run). The core took 23.6
minutes and each top 52.2 minutes, so the step waited no time after
``eco-pictures``. The bad layout, a gate of 0.13 um2 under 52 um2 of Metal1
with a diode that only Metal2 joins, gave one item in each of
``Ant.b_Metal1`` to ``Ant.b_TopMetal2``.

Sign-off's routing check
------------------------

Taken from the times of each tile's command and log files: tile 37 took
1,400 s in the top's run and 1,330 s in the ECO's, tile 46 took 1,584 s and
1,521 s, against the 30-minute time-out (run 015: 1,216 to 1,628 s). The
ECO's ran beside the three antenna runs.

What did not run
----------------

- No layout changed, so no ECO round and no ``--record`` run followed.
- ``--only frozen,goals`` on the ECO of run 015's build, with its own
  ``--out``, before this run: ``frozen`` passed 5 of 5 items and
  ``cells_added`` was 2.
