012 Release 1.1: one cell library, spares, revision ties and decap
====================================================================

Release 1.1 changes the base layers of both levels within the 1.0 outline.
Sign-off now reads the kit's current cell Liberty, both levels hold spare
groups and decap cells, the top has a ``REVISION`` register built from tie
cells, and the items left open at 1.0 are closed or listed. The layouts were
made and recorded by one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``80d9be4``, with ``build/`` a link to an empty folder
(77 minutes on 15 cores):

::

    SIGNOFF PASS ldpc_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat timing func slow: setup slack 0.236 ns, hold slack 0.301 ns
    flat timing func fast: setup slack 2.558 ns, hold slack 0.105 ns
    flat timing shift slow: setup slack 4.739 ns, hold slack 0.365 ns
    flat timing shift fast: setup slack 7.183 ns, hold slack 0.105 ns

Every project step passed, and the routed pictures of both levels are
``runs/ldpc_core_route.png`` and ``runs/ldpc_top_route.png``. ``lock`` does not apply in a checkout that has
no locked limits beside it, and ``record`` does not apply to a run that
records its figures.

Cell library
------------

Sign-off read the flow platform's copy of the cell Liberty (revision 0.1.3),
while synthesis, the flow and flat timing read the kit's (0.1.4). The corner
entries of both configurations now name the kit's file at every corner.
Before anything else changed, the 1.0 layouts of run 011 were timed again
with ``signoff run --only timing``, each level with its own ``--out``. The
top's core views were the same in both runs.

.. list-table::
   :header-rows: 1

   * - level, figure (ns)
     - 0.1.3 (run 011)
     - 0.1.4
     - move
   * - core, setup, ``func``, slow
     - 0.296
     - 0.165
     - -0.131
   * - core, setup, ``func``, typical
     - 1.388
     - 1.302
     - -0.086
   * - core, setup, ``shift``, slow
     - 14.394
     - 14.255
     - -0.139
   * - core, hold, ``func``, fast
     - 0.114
     - 0.106
     - -0.008
   * - core, hold, ``shift``, fast
     - 0.118
     - 0.106
     - -0.013
   * - top, setup, ``func``, slow
     - 1.314
     - 1.193
     - -0.121
   * - top, setup, ``func``, typical
     - 2.339
     - 2.241
     - -0.097
   * - top, setup, ``shift``, slow
     - 5.094
     - 5.067
     - -0.027
   * - top, hold, ``func`` and ``shift``, fast
     - 0.047
     - 0.020
     - -0.027
   * - top, hold, ``func``, slow
     - 0.391
     - 0.362
     - -0.029

Every corner reads the kit's file in the new runs (the timing scripts list
``libs.ref/sg13g2_stdcell/lib``), so the corner entry serves and no
``tool:`` row was needed.

The top's smallest hold margin
------------------------------

Under the kit's Liberty the top's worst hold path is still ``scan_in[15]``
into the first flop of its chain (``u_output_arbiter.m_axis_tdata[26]``,
``SCD`` pin), at the fast corner in ``func``: +0.020 ns in sign-off against
+0.107 ns in the flow. The port's input delay counts from a reference
register near the mean ``clk`` arrival, and the capture flop sits on a late
leaf of the tree, so the path carries their skew. Timing the 1.0 top in the
router's timer with its own extraction showed where the 0.087 ns go:

- The flow reads the constraints before its parasitics, so the reference
  register is chosen from wire-free latencies. Read after the SPEF, the
  same path gives +0.093 ns instead of +0.111 ns.
- The rest comes from sign-off's own extraction at the fast corner. Its
  capture clock arrives at 1.191 ns against 1.112 ns in the flow, most of it
  on one trunk buffer of the top's tree (``clkbuf_5_1_0_clk``, 0.194 ns
  against 0.125 ns), and it picks ``u_dispatcher.tag[2]`` (0.946 ns) as
  reference where the flow picks ``u_dispatcher.load_data[20]`` (0.928 ns).

The top's hold margin in the flow is therefore 0.2 ns, 0.1 ns above the
core's, which covers the 0.087 ns seen here. In run 012 the top's hold slack
is +0.148 ns. The price is setup on the ``m_axis_tready`` input, whose path
now holds two delay cells (1.0 ns) and has the top's worst setup slack,
+0.596 ns against +1.314 ns at 1.0.

Spare groups
------------

A group has the cells that the plan lists, plus one more tie cell of each
value: the kit's tie cells have a fanout limit of eight, and a group has 26
input pins to tie. Groups go in at the start of the place stage, after the
stitch and before the clock tree, on a grid of about 200 um over the rows.
The output arbiter lies 338 um from the nearest grid point, so it has a group
of its own. From the place logs:

::

    [INFO FLW-0108] spares: 36 groups, 576 cells with 0 spare REVISION ties
    [INFO FLW-0109] spares: 576 of 38256 cells, 1.5%
    [INFO FLW-0102] spares: register_file, nearest grid group 27 um from its centre
    [INFO FLW-0102] spares: fifo_read_side, nearest grid group 73 um from its centre
    [INFO FLW-0102] spares: dispatcher, nearest grid group 60 um from its centre
    [INFO FLW-0102] spares: output_arbiter, nearest grid group 338 um from its centre, so a group of its own
    [INFO FLW-0108] spares: 63 groups, 1024 cells with 16 spare REVISION ties
    [INFO FLW-0109] spares: 1024 of 9936 cells, 10.3%

The spare flops join the ungated net of their neighbours' clock. At the top,
11 of them are on ``dmd_clk`` along the input FIFO, one on ``axil_clk``
beside the register file and 51 on ``clk``. Cover for finding P1: the place
stage's constraint check passed in both levels, sign-off's ``constrained``
passed (19 of 19 items at each level), and ``equiv``, ``rtl`` and
``structure`` passed without an entry for the spares. The floorplan check on
the finished layouts:

::

    PASS  scan_cover         7980 of 7980 functional flip-flops of this level in chains
    INFO  scan_spares        36 spare flip-flops, unscanned
    PASS  scan_cover         1680 of 1680 functional flip-flops of this level in chains
    INFO  scan_spares        63 spare flip-flops, unscanned

Decap
-----

Decap cells take every gap of four sites or more before the detailed route,
and plain fill the rest. The core's ECO round, which always runs, puts them
back after its detailed placement (finding P2). Sign-off's DRC of both levels
is clean with them, so the Metal1 spacing rule holds. The finishing stage
counts them in the final database:

::

    [INFO FLW-0097] decap: 40744 cells, 1335.9 pF
    [INFO FLW-0097] decap: 167102 cells, 5886.2 pF

The capacitance per cell comes from an AC simulation of the kit's netlist at
1.20 V and 25 C (``scripts/decap_capacitance.sp``): 17.9 fF for
``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8``. ``make decap-missing``
runs the core's finishing stage on its ECO database with the fill removed, as
an ECO round that refills with plain fill would leave it, and the stage
stops:

::

    PASS decap-missing: decap: 0 cells, 0.0 pF, and the stage stops

Most of the top's decap lies in the empty rows of the two arms, where it
does no harm but lengthens sign-off's routing check, which ended 2,923 s
into the top's run against 317 s at 1.0. With the spares and decap the top counts more than
10,000 cells, so sign-off now runs its DRC without the kit's extra rules, as
it does for the core.

Items left open at 1.0
----------------------

- Reset bypass in ``shift``: both shift testbenches assert at every shift
  edge that the resets are inactive while ``scan_en`` is high. ``make
  scan-reset-in-shift`` pulses each reset in mid-shift, and every run stops
  on the assertion (``reset asserted in shift: rst_n=1 axil_rst_n=0
  dmd_rst_n=1``). Without the assertion the same runs pass, since a reset
  pulse in shift does not disturb the chains in simulation.
- Flat timing runs in ``func`` and ``shift`` at both corners (above).
- Surviving mutants: each of the 12 was injected again by hand and run
  through all ten bench runs, with no difference in any log. None got a
  test, for the reasons in ``doc/testbench.rst``. The position-20 funnel
  change is proved equal by ``make survivor-proofs``, which ``make signoff``
  runs, and the same proof fails on position 8. The idle-tag change of the
  sequencer ends without an answer from the equivalence checker (three
  setups of 600 s), so it is no longer called proved.
- The edge bank's lint waiver names its two signals.

Before and after
----------------

Run 010 against run 012. Setup is at the slow corner and hold at the fast,
both from sign-off. Utilization is the standard cell area after the place
stage over the rows (spares in, decap and fill not yet).

.. list-table::
   :header-rows: 1

   * - figure
     - core, run 010
     - core, run 012
     - top, run 010
     - top, run 012
   * - setup slack (ns)
     - 0.296
     - 0.213
     - 1.314
     - 0.596
   * - hold slack (ns)
     - 0.114
     - 0.105
     - 0.047
     - 0.148
   * - power on the workload, typical (mW)
     - 45.96
     - 47.98
     - 192.4
     - 202.0
   * - static IR drop
     - 0.067%
     - 0.079%
     - 0.088%
     - 0.117%
   * - cells placed by sign-off's count
     - 43,022
     - 44,114
     - 9,584
     - 12,349
   * - standard cell area (um2)
     - 846,396
     - 862,927
     - 179,089
     - 207,840
   * - utilization after placement
     - 55.9%
     - 56.4%
     - 7.2%
     - 7.9%
   * - wire length (um)
     - 2,415,489
     - 2,441,628
     - 1,206,560
     - 1,252,775
   * - decap cells
     - 0
     - 40,744
     - 0
     - 167,102
   * - spare groups (cells)
     - 0
     - 36 (576)
     - 0
     - 63 (1,024)

Flat timing across both levels in ``func`` went from +0.407 ns setup (slow)
and +0.084 ns hold (fast) in run 010 to +0.236 ns and +0.105 ns. Power and
IR drop rise with the slower library, the spares' clock load and
the decap cells' leakage. The top's power and drop rest on the core's
Liberty view and stay estimates.

Release check (run 013)
-----------------------

A plain ``make signoff`` from a clean checkout of commit ``a3038a3``, which
holds run 012's figures in ``runs/signoff.csv``, with an empty build folder,
took 72 minutes. Both final DEFs were equal to run 012's byte for byte, and
every figure was the same:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: PASS

This checkout lay beside the locked limits, so ``lock`` ran and passed too.

CI on commit ``c15b567`` (the same design, fewer documents) passed its 14
steps in 8 minutes 40 seconds from a clean checkout with an empty ``HOME``.

Not run
-------

The top's mutant check stops its survivor proofs at the 32 GB limit, as at
1.0. Sign-off's ``lock`` did not run in run 012's checkout (it did in run
013).
