019 Reset order and gated readies, release 1.3
==============================================

The soft-symbol input took beats after the logic behind it had entered
reset. ``rst_n`` reached ``clk`` through ``u_core_reset_sync`` and
``dmd_clk`` through ``u_core_input_reset_sync``, each a two-stage
synchronizer of the port. At the rated clocks both ``clk`` edges come before
the two ``dmd_clk`` edges, so the decoder was in reset while
``s_axis_tready`` was still high for up to about 19 ns. ``dmd_rst_n`` left
one beat more: ``s_axis_tready`` was the registered ``write_ready``, which
its synchronous reset cleared one edge after the synchronized reset fell,
and the ready was not gated by that reset. The AXI4-Lite readies had the
same form at ``axil_rst_n``.

The new bench run ``reset_entry`` (seed 5) asserts each reset 16 times at
random phases into traffic at full rate and counts transfers taken once the
logic behind the port is in reset, judged from the ports
(``doc/testbench.rst``). Release 1.2's RTL (commit ``d9e8211``) against the
RTL of this run:

.. list-table::
   :header-rows: 1

   * - count, 16 resets of each kind
     - release 1.2
     - release 1.3
   * - beats taken after ``rst_n`` fell
     - 32
     - 32
   * - of those, once the ``clk`` domain was in reset
     - 18
     - 0
   * - resets where ``m_axis_tvalid`` fell off its stated edge
     - 16
     - 0
   * - beats taken from the third ``dmd_clk`` edge after ``dmd_rst_n`` fell
     - 16
     - 0
   * - AXI4-Lite transfers taken from the third ``axil_clk`` edge after
       ``axil_rst_n`` fell
     - 13
     - 0

Fix
---

Commit ``7628d9b`` feeds the ``clk`` synchronizer from the ``dmd_clk`` copy
of ``rst_n`` in place of the port, so the ``clk`` domain enters reset two
``clk`` edges after ``s_axis_tready`` has fallen, whatever the phase of
``rst_n`` against either clock. ``s_axis_tready`` is also gated by the
synchronized ``dmd_rst_n``, and ``awready``, ``wready`` and ``arready`` by the
synchronized ``axil_rst_n``. The SDC bounds the new ``dmd_clk`` to ``clk``
crossing into the synchronizer's first stage to one ``clk`` period, and the
configuration lists it as a synchronizer. ``REVISION`` reads 0x0103. The
release 1.2 patches were folded into ``rtl/``, ``tb/`` and ``model/`` first
(``d9e8211``), so the top is laid out from RTL and the metal-only ECO is no
longer built.

Trial layouts
-------------

The top was laid out four times on a build of its own before the whole run,
each from the commit named, with sign-off groups that need no bench run on
the last three (``--only`` with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - commit
     - flow, finish
     - sign-off
     - cause and fix
   * - ``7628d9b``
     - -4.325 ns setup, -12.971 ns in all, at ``s_axil_awready`` from
       ``test_mode``
     - not run
     - The readies now pass the synchronized reset, whose test-mode bypass
       makes ``test_mode`` a start of paths to them. The flow leaves the test
       controls free and timed them from a ``clk`` edge. ``aaecd14`` adds
       flow-only false paths from the test controls to the three readies, as
       for the ``dmd_clk`` paths beside them; no sign-off mode has the path.
   * - ``aaecd14``
     - +1.032 ns, hold +0.128 ns
     - ``slack`` failed 12 of 36 items (``rst_n`` to ``s_axis_tready``
       -5.890 ns, to ``write_ready`` -3.124 ns, hold into
       ``u_core_reset_sync``'s first stage -2.446 ns), ``crossings``
       (1,168 unlisted from ``rst_n`` to the FIFO's write side) and ``sdc``
       (``rst_n`` timed with a port budget)
     - Synthesis merged the two bypass multiplexers on ``rst_n`` with the
       FIFO's ready gate into ``a21oi`` and ``a21o`` cells with a consensus
       term (``rst_n`` AND the ``dmd_clk`` copy). With ``test_mode`` at 0
       the term is redundant, but case analysis cannot cut it, so timing saw
       the raw port reach ``dmd_clk`` logic. ``8f83aaf`` makes the bypass the
       kit's ``sg13g2_mux2_1``, instantiated in ``ldpc_reset_sync``.
   * - ``8f83aaf``
     - -4.620 ns, -629.270 ns in all, at ``u_core2/rst_n``
     - stopped
     - With both bypasses kept as multiplexers, the ``clk`` copy's bypass
       took the ``dmd_clk`` copy's output, so a path ran from the
       ``dmd_clk`` synchronizer through both bypasses into every ``clk``
       register. It needs ``test_mode`` at 0 and at 1 at once, and only the
       flow, which leaves ``test_mode`` free, timed it. ``4b6985a`` gives the
       synchronizer a bypass input of its own, and the ``clk`` copy bypasses
       to ``rst_n`` itself.
   * - ``4b6985a``
     - +0.269 ns, hold +0.142 ns
     - 18 groups passed, among them ``slack`` (36 of 36, +0.308 ns setup,
       +0.147 ns hold), ``crossings``, ``equiv``, ``rtl`` and ``routing``.
       ``drc`` stopped on memory under a 20 GB limit set for that trial, and
       ``lvs`` could not judge the core, whose sign-off had not run in that
       folder
     - none needed; the whole run follows

Unit benches
------------

``make units`` now runs the top's input FIFO bench, with the plain and the
jittered synchronizer, and its register-file bench, which nothing ran before
and which still expected ``REVISION`` 0x0101. Both were brought up to the
RTL of this release. Each was run once against a copy of ``rtl/`` with one
deliberate bug (under ``build/``, not committed):

.. list-table::
   :header-rows: 1

   * - bug
     - FIFO, plain
     - FIFO, jittered
     - register file
   * - ``awready``, ``wready`` or ``arready`` without its reset gate
     -
     -
     - fails, ready high at the third ``axil_clk`` edge
   * - ``REVISION`` minor number 2
     -
     -
     - fails
   * - ``input_pending`` left out of ``STATUS``, or bits 8 and 9 swapped
     -
     -
     - fails
   * - ``s_axis_tready`` without the ``dmd_rst_n`` gate
     - fails
     - fails
     -
   * - ``s_axis_tready`` without the ``dmd_clk`` copy of ``rst_n``
     - fails
     - fails
     -
   * - write pointer crossing as binary
     - passes
     - passes
     -
   * - cleared pointer released at once (two edits)
     - passes
     - fails, beats out of order
     -

On commit ``d9e8211``'s RTL all three runs fail (682 ``s_axis_tready``
errors in the plain FIFO run, four ``REVISION`` and 80 ready errors in the
register-file run). The FIFO bench builds the top's reset structure itself,
so it does not catch the old wiring of the read side's reset at the top;
``reset_entry`` does. At the rated clocks it measured at most 14 ``dmd_clk``
edges from a release to ``s_axis_tready``, 15 with the jittered model,
against the interface's 20 cycles, which the top's bench holds.

Whole run
---------

``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
``b336aaf`` with ``build/`` a link to an empty folder (35 minutes on 15
cores, nothing else running):

::

    SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, record
    make signoff: PASS

``record`` was not applicable because the run wrote its figures to
``runs/signoff.csv``. Every step passed:

::

    layout           PASS    115 s
    signoff-core     PASS    697 s
    signoff-top      PASS   1195 s
    scan-sim         PASS     21 s
    xreset           PASS      2 s
    flat-timing      PASS     20 s
    bank-map         PASS      2 s
    decap            PASS      2 s
    proofs           PASS      7 s
    floorplan        PASS      2 s
    exceptions       PASS      4 s
    views            PASS      0 s
    pictures         PASS      6 s
    antenna-strict   PASS      0 s

The top's layout is the one of the last trial (the same flow figures and
instance count). The core's is release 1.1's, and its figures equal run
012's in every digit. The top against run 012's release 1.1 top:

.. list-table::
   :header-rows: 1

   * - figure
     - run 012, release 1.1
     - run 019, release 1.3
   * - setup slack, slow (``m_axis_tready`` into the output arbiter)
     - +0.596 ns
     - +0.308 ns
   * - hold slack, fast
     - +0.148 ns
     - +0.147 ns
   * - cells after synthesis
     - 7,565
     - 7,513
   * - cell area
     - 207,840 um2
     - 206,005 um2
   * - power with the cores, typical
     - 201.99 mW
     - 202.13 mW
   * - static drop, VDD
     - 0.117%
     - 0.100%
   * - timing exceptions, excepted endpoints
     - 15, 3,380
     - 17, 4,551
   * - mutants, all and control
     - 90%, 80%
     - 93.3%, 80%
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 99.0%
   * - flat timing ``func``, setup slow and hold fast
     - +0.236 ns, +0.105 ns
     - +0.221 ns, +0.072 ns

The two new exceptions are the bound and hold cut of the ``dmd_clk`` copy of
``rst_n`` into the ``clk`` synchronizer's first stage, one endpoint each. The
exception report shows 1,190 endpoints under ``dmd_rst_n``'s bound in
``shift``, where the bypassed port now also gates ``s_axis_tready`` and with
it every write of the FIFO's storage. Run 012's report is not kept, so the
rise was not split further. The report's flow-only false path to the
AXI4-Lite readies, written over two lines, is listed without a line number.

The top's ``faults`` check passed 4 of 4: the late ``input_pending`` bit
fails ``registers``, and the three new faults fail ``reset_entry``. The
top's mutant survivors were not tried for equivalence, since the proof ran
out of memory at the 32 GB limit, as in earlier runs. Sign-off's routing
check took 8 and 9 minutes on the top's two tiles. The stricter antenna
check found no item in either GDS and failed the bad layout on
``Ant.b_Metal1``.

Release check
-------------

A plain ``make signoff`` from a clean checkout of commit ``510e694``, which
adds this record and ``runs/signoff.csv`` to the code of ``b336aaf``, with
``build/`` a link to an empty folder (run 020, 35 minutes):

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 32 passed; not applicable: frozen, rebuilt
    make signoff: PASS

``record`` passed for both levels (16 and 17 figures), every step passed,
flat timing gave the same slack, the final DEF files of both levels have
run 019's checksums, and the routed pictures came out equal to the
committed ones (the checkout showed no change after the run).

What did not run
----------------

- The bench's ``reset_entry`` run does not show a first synchronizer stage
  that resolves late, the shortest legal ``rst_n``, resets of two domains
  together, test mode or input with gaps. Its ``awready`` fault is caught in
  3 of its 16 resets with seed 5.
- The top's unit benches of the FIFO and the register file run in
  ``make units``. The FIFO bench cannot tell a binary write pointer from a
  Gray one, since each side moves one step a cycle in simulation.
- CI's steps ran separately, on a clean clone of the commit that records
  this run.
