010 Closure of both levels in one sign-off run
===============================================

Both levels were rebuilt and signed off by one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``4444c1c``,
with ``build/`` a link to an empty folder. The run rebuilt both levels to GDS
with their ECO rounds, ran ``signoff run`` in full on each, and then the
project's own checks: scan shift through every chain, the four-state reset
simulations, flat timing at both corners, the bank-map check, the floorplan
checks, the exception report, the views and the pictures. Four things were
changed on the way, each described below.

::

    SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat timing slow: setup slack 0.407 ns, hold slack 0.294 ns
    flat timing fast: setup slack 2.726 ns, hold slack 0.084 ns

Every project step passed. ``record`` does not apply to a run that records
its figures.

Outline at RTL freeze
---------------------

The frozen RTL's scan-ready netlist (721,556 um2, 30,314 cells) filled only
50.4% of the first outline's rows. The core outline was derived again at 52%
with the floorplan notes' rule (width = 90 um + 1.5 x height, height rounded
to whole rows), which gives 1,870.08 x 1,186.92 um, and the top follows from
it at 4,161.12 x 2,774.52 um. The floorplan check now allows half a point
around 52% instead of three, and it fails on the old outline:

::

    FAIL  utilization        50.4% (30314 cells, 721556 um2 over 1431957 um2 of rows), target 52% +- 0.5
    PASS  utilization        51.9% (30314 cells, 721556 um2 over 1390415 um2 of rows), target 52% +- 0.5

In run 010, on the RTL with the declaration change below, the check gave
51.9% again (30,262 cells, 721,108 um2).

The smaller core was judged at global route before it was routed in detail.
Both builds ran the same scripts, the old outline at commit ``026a6a6`` and
the new at ``06d2891``.

.. list-table::
   :header-rows: 1

   * - core, figure
     - 1,887.36 x 1,198.26 um
     - 1,870.08 x 1,186.92 um
   * - utilization of the rows (scan-ready netlist)
     - 50.4%
     - 51.9%
   * - setup slack at global route, before repair (ns)
     - 0.205
     - 0.153
   * - setup slack after repair on global routes (ns)
     - 0.222
     - 0.152
   * - tracks over the adjusted capacity, on gcell edges
     - 177 on 92
     - 1,419 on 551
   * - gcell edges short of real tracks
     - 0
     - 0
   * - tightest area, share of what detailed routing can fill
     - 93% at (14, 504) um
     - 124% at (43, 490) um, 0.4% of the die above 100%
   * - worst path after routing
     - ``result_ready`` to ``u_result.buffer_q``, +0.259 ns
     - ``result_ready`` to ``u_result.buffer_q``, +0.137 ns
   * - router violations after detailed routing
     - 0
     - 0
   * - sign-off setup and hold slack (ns)
     - +0.272, +0.117 (run 009)
     - +0.261, +0.119 (sign-off groups on this layout)

The adjusted capacity leaves room for the detailed router, and no edge lacks
real tracks. The crowding sits west of the load pins, above the channel bank,
where the central band lost 11 um of height. Detailed routing finished clean,
so the outline was kept. The worst path is still the result port's ready
input. In run 010, after the declaration change described below, the new
outline's global route had 271 tracks over the adjusted capacity on 125
edges, again with none short of real tracks.

Antenna on nets into the cores
------------------------------

Sign-off had found ``u_core1/rst_n`` (ratio 382.1) and ``u_core2/load_data[17]``
(200.04) over the rule of 200 at the top. The core's LEF already carried
antenna figures for every pin, written with the abstract, so no information
was missing. The router read each input's gate area on the layer where the
core's own wiring first reaches a gate (Metal5 for ``rst_n``, Metal4 for
``load_data[17]``), and so left the top's Metal4 wire out of the ratio, while
sign-off puts the gate at the pin. Read with the same DEF and LEFs, the
router's check found 0 violations where sign-off found 2.

The abstract step now moves each input's gate area to the pin's own layer
(Metal3). That can only overstate the risk. With that LEF, the router's check
on the old layout finds both nets that sign-off found:

::

    [INFO ANT-0002] Found 2 net violations.
    Net: net1185   Pin: u_core1/rst_n (ldpc_core)   Metal4 cumulative area ratio 399.10 (VIOLATED, at most 200)
    Net: net830    Pin: u_core2/load_data[17] (ldpc_core)   Metal4 cumulative area ratio 243.54 (VIOLATED)

In run 010 the router found 17 violations on global routes, judged 30%
below the allowed ratios, and repaired them with one jumper over four nets.
No diode was needed beside the cores. Sign-off's ``antenna`` check of the top
passes, and the pending row was removed.

RTL check on clock-gated storage
--------------------------------

Run 009 took the latch state of the clock gates as the cause of 122 registers
that differed in the core's RTL check, and hid them under ``[[retimed]]``.
That was wrong. Synthesis names element i of a one-bit unpacked array such as
``group_sign_q [12]`` as bit i, while sign-off's RTL reader flattens such an
array into one vector with element 0 at the top bit. The same name therefore
meant mirrored bits on the two sides, and every register fed from them
differed too. The equivalence run pairs registers through synthesis's own
stages and was not affected.

- Only bit 7 of the 15-element ``coarse_lanes_q`` passed, the one that mirrors
  onto itself, and bit 0 of each ``out_message`` lane passed, since the sign
  only chooses between x and -x.
- Four registers of this kind are assigned as a whole: ``sign_q``,
  ``parity_q`` and ``group_sign_q`` in the check unit and ``coarse_lanes_q``
  in the read funnel of the decision path. They and their next-state vectors
  are now packed vectors, which both tools name alike. The logic is
  unchanged, and the register names are the same 7,980.
- A synthesis option that names array bits as the reader does also merged
  rows of constant-index pipelines, and 2,325 registers then differed, so it
  was not used.

.. list-table::
   :header-rows: 1

   * - core layout
     - RTL check without ``[[retimed]]``
   * - commit ``026a6a6``
     - 122 of 7,980 registers differ
   * - check unit packed only
     - 26 differ, all in the decision funnel
   * - both units packed
     - 7,980 of 7,980 proved

The ``[[retimed]]`` entry is removed. Other one-bit arrays of the RTL are
written one element at a time and pair correctly. They would fail the same
way if one of them were later assigned as a whole.

Exceptions at the top
---------------------

``make exception-report`` times the top once with every path exception held
back and once with them, per mode, and lists the endpoints that each
exception covers. It fails on an exception that it cannot attribute, on a
name that matches nothing, and on an endpoint whose slack changes without an
exception that covers it. It was seen to fail on a misnamed synchronizer, an
added ``set_disable_timing``, a ``-reset_path`` crossing and a missing layout.

In ``func`` every exception covered only what its comment named. In
``shift`` the reset exceptions reached every register behind the test-mode
bypass of the synchronizers, and the ``clk`` to ``dmd_clk`` bound took in the
input FIFO's write side through that bypass. The crossing bound from
``dmd_clk`` also covered the FIFO word into the beat registers, which its
comment did not name.

- Reset and crossing exceptions now end at the first stages and beat
  registers that they name, and the comment gives the beat registers'
  reason.
- The reset bypass keeps its bound and hold cut as separate exceptions under
  their own comment, in ``shift`` and in the flow only. Timing these paths
  against the clock instead gave 121 hold misses down to -0.937 ns from
  ``rst_n`` and failed sign-off's port budgets.
- The flow, which leaves the test controls free, no longer times them into
  ``dmd_clk``. It had repaired a ``test_mode`` to ``s_axis_tready`` path that
  no mode has, and missed it by 0.808 ns.

No bound changed value. Excepted endpoints, counted per exception and summed
over both modes as sign-off counts them, fell from 5,706 to 3,364.

.. list-table:: Endpoints under each exception, run 010
   :header-rows: 1

   * - exception (SDC line)
     - func, before
     - func, after
     - shift, before
     - shift, after
   * - ``rst_n`` bound, now ``-to`` its synchronizers (94)
     - 4
     - 2
     - 1,478
     - 2
   * - ``axil_rst_n`` bound (95)
     - 2
     - 1
     - 69
     - 1
   * - ``dmd_rst_n`` bound (97)
     - 2
     - 1
     - 25
     - 1
   * - reset hold cut (98)
     - 4
     - 4
     - 1,568
     - 4
   * - bypass: ``rst_n``, ``axil_rst_n``, ``dmd_rst_n`` bounds (107 to 109)
     - none
     - none
     - none
     - 1,478, 69, 25
   * - bypass: reset hold cut (110)
     - none
     - none
     - none
     - 1,568
   * - ``dmd_clk`` to ``clk`` bound and hold cut (125, 127)
     - 43, 43
     - 43, 43
     - 43, 43
     - 43, 43
   * - ``clk`` to ``dmd_clk`` bound and hold cut (126, 128)
     - 9, 9
     - 8, 8
     - 1,178, 1,178
     - 8, 8
   * - ``axil_clk`` to ``dmd_clk`` bound and hold cut (133, 134)
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - sum over the exceptions
     - 118
     - 112
     - 5,584
     - 3,252
   * - endpoints under any exception
     - 60
     - 56
     - 1,604
     - 1,604
   * - timed endpoints
     - 3,685
     - 3,681
     - 3,681
     - 3,681

The "before" counts come from the same report run on the layouts of run 009
with the SDC of that run. Per endpoint, no worst slack changed in either
mode. The four endpoints that left ``func`` were gate inputs where case
analysis on ``test_mode`` stops the reset bypass.

The hold cut on the reset bypass is a false path inside one clock. It rests
on the tester holding the resets inactive while the chains shift, which the
scan testbench does but does not assert.

The whole run
-------------

An earlier whole run at commit ``f7daa2a`` failed the core on two checks and
was stopped before the top's checks ended:

::

    ERROR rtl     error run: read_slang: yosys exited with -9: no output
    FAIL  record  fail power_mw: 45.957, recorded as 47.755 (within 0.955)

- The RTL check's reader was killed for memory while a mutant run of the
  partition, started beside the whole run to check the new draw, held its
  survivor proof. The proof grows until memory runs out. Each ``signoff run``
  process of ``make signoff`` is now held to 32 GB, so that a proof stops
  there, and nothing else runs beside a whole run.
- The new outline moved the core's power by 3.8%, beyond the 2% that the
  record check allows against ``runs/signoff.csv``. That file holds the
  figures of the layout that a run recorded, so the run that makes new
  layouts records them (``make signoff SIGNOFF_RECORD=--record``), and a plain
  run then compares.

The core's figures of that run and of run 010 are equal in every digit
(setup +0.29617 ns, hold +0.11403 ns, 45.957 mW, 2,415,490 um of wire), so
the core's layout is reproduced exactly from a clean checkout.

Run 010 at commit ``4444c1c`` took 84 minutes, most of it in the top's DRC,
which runs the kit's extra rules on one core because the top has fewer than
10,000 cells of its own.

::

    layout           PASS    147 s
    signoff-core     PASS   1011 s
    signoff-top      PASS   3766 s
    scan-sim         PASS     50 s
    xreset           PASS      4 s
    flat-timing      PASS     23 s
    bank-map         PASS      3 s
    floorplan        PASS      2 s
    exceptions       PASS      7 s
    views            PASS      1 s
    pictures         PASS     12 s

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup slack, slow corner (ns)
     - +0.296 (``result_ready`` to ``u_result.buffer_q[49]``)
     - +1.314 (``m_axis_tready`` to ``u_output_arbiter.parity_fail``)
   * - hold slack (ns)
     - +0.114
     - +0.047
   * - die area (goal)
     - 2,219,635 um2 (at most 2,220,000)
     - 11,545,111 um2 (at most 11,560,000)
   * - starting utilization, scan-ready netlist
     - 51.9% of the rows
     - 7.2% of the rows after global placement
   * - synthesized cells
     - 30,262
     - 7,525
   * - power on the workload, typical corner
     - 45.96 mW
     - 192.4 mW with the four cores (estimate)
   * - static IR drop, VDD and VSS
     - 0.067%, 0.058%
     - 0.088%, 0.083% (estimate)
   * - DRC
     - 590 rules, no marker
     - 862 rules with the extra ones, no marker
   * - LVS, antenna
     - clean, clean
     - clean, clean
   * - mutants caught, all and control
     - 93.3%, 85%
     - 90%, 80%
   * - line and branch coverage
     - 99.8%, 99.0%
     - 99.7%, 98.8%
   * - cycles an iteration at rates 1/2, 2/3, 4/5 (bound 1,400)
     - 1,342, 1,187, 1,094 (bench ``workload``)
     -
   * - frame interval, rate 1/2, ten iterations (bound 3,500)
     - 3,390
     -

Scan shift moved a pattern through all four core chains (1,995 flops) and
all eighteen top chains (2,021 to 2,022 flops in ``clk``, 70 in ``axil_clk``,
1,192 in ``dmd_clk``) with no wrong bit. The reset simulations, the bank-map
check and both floorplan checks passed, and ``make views`` collected all 18
views.

The top's hold slack (+0.047 ns) is the smallest margin of the run. It is
the path from ``scan_in[15]`` into the first flop of chain 15
(``u_output_arbiter.m_axis_tdata[26]``, pin ``SCD``) at the fast corner in
``func``, whose budget counts the port's hold from the clock edge with no
outside delay. The flow's timer gave the same layout +0.107 ns. Sign-off
reads the flow platform's older cell Liberty and extracts its own
parasitics, and the cause of the difference was not traced.

A CI run on a clean checkout of ``298b8bc``, with an empty ``HOME`` and a
whole sign-off running beside it, passed all 14 steps in 649 s, the bench
step taking 647 s of it.

What was not run
----------------

- Flat timing at the typical corner and in ``shift`` mode.
- Sign-off's survivor proofs at the top, which stop at the memory limit. Two
  of the top's survivors were proved equivalent by one-off checks outside
  the project (the test plan lists them).
- An assertion that the resets stay inactive during shift, on which the
  reset bypass's hold cut rests.

Release check (run 011)
-----------------------

A plain ``make signoff`` from a clean checkout of commit ``fe2785d``, which
holds run 010's recorded figures, with ``build/`` a link to an empty folder,
took 84 minutes and compared its figures with ``runs/signoff.csv``:

::

    SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project step passed, and both levels' figures were equal to run 010's
in every digit (core setup +0.29617 ns and 45.957 mW, top setup +1.314 ns,
hold +0.046596 ns and 192.36 mW).
