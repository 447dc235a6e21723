015 Release check of 1.2 on signoff 1.6d
=========================================

A plain ``make signoff``, without ``--record``, from a clean checkout of
commit ``7e41906`` with ``build/`` a link to an empty folder, on a machine
whose build cache was empty, with the sign-off command at version 1.6d
(run 014 used an earlier version). It rebuilt release 1.1 at both levels,
signed both off, ran the metal-only ECO stage on the finished 1.1 top and
signed the ECO off (128 minutes on 15 cores, nothing else running):

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN ldpc_top_eco (not signed off): 32 passed; open: goals; not applicable: rebuilt
    make signoff: OPEN

Against run 014, each configuration passed one check more: ``record``,
which compares the run's figures with ``runs/signoff.csv`` (16, 17 and 17
figures, all passing). Read from each level's ``report.json``, every
figure that ``runs/signoff.csv`` holds came out equal to it within the
file's six significant digits, for the core, the 1.1 top and the ECO's top.
The four routed pictures that the run draws into ``runs/`` came out equal
to the committed ones byte for byte.

Project steps
-------------

From ``build/signoff/steps/summary.txt``:

::

    layout           PASS    149 s
    signoff-core     PASS   1247 s
    signoff-top      PASS   2916 s
    scan-sim         PASS     43 s
    xreset           PASS      2 s
    flat-timing      PASS     31 s
    bank-map         PASS      2 s
    decap            PASS      4 s
    proofs           PASS     11 s
    floorplan        PASS      3 s
    exceptions       PASS      6 s
    pictures         PASS      8 s
    eco-layout       PASS     28 s
    signoff-eco      OPEN   3112 s
    eco-unchanged    PASS     22 s
    eco-scan-sim     PASS     44 s
    eco-flat-timing  PASS     40 s
    eco-exceptions   PASS      7 s
    eco-views        PASS      1 s
    eco-pictures     PASS     11 s

The ``layout`` step took 149 s because the layouts of both levels were
built by the steps before it in the same run; the sign-off steps of the
core and the top include the bench, coverage and mutant runs.

The ECO's frozen figures
------------------------

``frozen`` passed all 5 of its items. The goals gave ``cells_added`` 2,
``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 23, as in run 014. The two added cells are again the
spare ``REVISION`` tie cells, which stand in the start layout at the same
places; the ``tool:`` row in ``signoff/pending`` stays. The project's own
count stands in: ``make eco-cells-unchanged`` found 186,644 cells at the
start with 0 added, removed, resized or moved, and its broken copy, with
one flop moved by two sites, failed as it must. ``make
eco-core-unchanged`` found the core's cell in the ECO's GDS equal to
1.1's and its five views unchanged, and failed on a list with one altered
checksum.

Flat timing of the ECO's top
----------------------------

::

    func  slow: setup +0.236 ns, hold +0.301 ns
    func  fast: setup +2.558 ns, hold +0.105 ns
    shift slow: setup +4.739 ns, hold +0.365 ns
    shift fast: setup +7.183 ns, hold +0.105 ns

These equal run 014's.

What did not run
----------------

- No layout changed, so no ECO round and no ``--record`` run followed.
- Sign-off's routing check of the top runs two tiles, each against a
  30-minute time-out. Taken from the times of each tile's command and log
  files, tile 37 took 1,216 s in the top's run and 1,236 s in the ECO's,
  and tile 46 took 1,573 s and 1,628 s (27 minutes), closer to the time-out
  than run 014's 19 to 22 minutes. Neither timed out.
