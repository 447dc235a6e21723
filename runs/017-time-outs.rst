017 Time-outs at the top, and the release check again
=====================================================

Sign-off's routing check of the top runs the router's checker on two tiles,
and each took 19 to 27 minutes in runs 014 to 016 against the checker's
30-minute time-out; one timed out in a run beside another whole run. Commit
``216c4ce`` sets ``patience = 2`` in ``signoff/ldpc_top.toml`` and
``signoff/ldpc_top_eco.toml``, which by the sign-off command's own help
doubles every time-out of those two configurations. The core's tiles took
about 10 minutes, so its configuration is unchanged. No layout, constraint,
check or limit changed.

Before the run, the ECO's added-cell count was tried again on run 016's
build with ``--only frozen,goals`` and its own ``--out`` (signoff 1.6d):
``frozen`` passed 5 of 5 items and ``cells_added`` was 2. In the netlists
that the frozen check writes for its comparison, 174,307 cells of the start
and 174,305 of the final have an empty port list (fill, decap, taps and
unused spares), and ``spare_revision_0`` and ``spare_revision_1`` are the
only cells that go from an empty port list to a connection. The ``tool:``
row in ``signoff/pending`` now says so.

Before the run, the sign-off command's corrected notes on partitions were
read again: each of the core's timing views is already written in a session
with its own corner alone (``flow/abstract.tcl``), and the fast view's
clock-to-output is the fast one (1.18 ns against 2.79 ns in the slow view on
the first output arc, ``load_ready``, in run 016's views).

Whole run
---------

A plain ``make signoff``, without ``--record``, from a clean checkout of
commit ``216c4ce`` with ``build/`` a link to an empty folder, on version 1.6d
of the sign-off command (121 minutes on 15 cores, nothing else running):

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN ldpc_top_eco (not signed off): 32 passed; open: goals; not applicable: rebuilt
    make signoff: OPEN

``record`` passed for all three configurations (16, 17 and 17 figures).
Every figure in the three reports equals run 016's except the RTL
simulation's CPU time, and so do the checksums of every input that sign-off
lists, except the three GDS files, which differ from run 016's only in the
dates of their library and cell headers (compared record by record, dates
left out); the DEF files and the netlists are the same. The routed pictures came out
equal to the committed ones byte for byte (the checkout showed no change
after the run). The ECO's goals gave ``cells_added`` 2, ``cells_removed`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 23.

From ``build/signoff/steps/summary.txt``:

::

    layout           PASS    131 s
    signoff-core     PASS   1124 s
    signoff-top      PASS   2756 s
    scan-sim         PASS     41 s
    xreset           PASS      2 s
    flat-timing      PASS     37 s
    bank-map         PASS      2 s
    decap            PASS      4 s
    proofs           PASS     15 s
    floorplan        PASS      3 s
    exceptions       PASS      7 s
    pictures         PASS     11 s
    eco-layout       PASS     51 s
    signoff-eco      OPEN   2976 s
    eco-unchanged    PASS     23 s
    eco-scan-sim     PASS     37 s
    eco-flat-timing  PASS     40 s
    eco-exceptions   PASS      5 s
    eco-views        PASS      1 s
    eco-pictures     PASS      8 s
    antenna-strict   PASS      0 s

Flat timing of the 1.1 top and of the ECO's top gave run 016's slack
(``func``: +0.236 ns setup at the slow corner, +0.105 ns hold at the fast
one; ``shift``: +4.739 ns and +0.105 ns). The stricter antenna check found
no item in the core (22 minutes), the 1.1 top (49 minutes) or the ECO's top
(48 minutes), and the bad layout failed it on ``Ant.b_Metal1``.

Sign-off's routing check
------------------------

Taken from the times of each tile's command and log files:

.. list-table::
   :header-rows: 1

   * - configuration
     - tile 37
     - tile 46
   * - ``ldpc_core``
     - 423 s
     - 507 s
   * - ``ldpc_top``
     - 1,071 s
     - 1,563 s
   * - ``ldpc_top_eco``
     - 1,254 s
     - 1,458 s

No tile came near the old time-out, so this run shows only that the
setting changes no result; it does not show a tile that needed the longer
time. The tool's command line and log do not print the time-out, so its
value was not seen either.

What did not run
----------------

- No layout changed, so no ECO round and no ``--record`` run followed.
- CI's steps ran separately, on a clean clone of the commit that records
  this run.
