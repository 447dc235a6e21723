Design review
=============

The plan was reviewed before design work by reading concrete cases through it
(R1 to R13), and again once the RTL ran (S1, S2). Findings C1 to C4 came from
the closure of both levels' layouts, P1 to P4 from the review of the plan
for releases 1.1 and 1.2, and P5 to P7 from the review of the reset order of
release 1.3. Each finding below has been fixed in the
plan. The cover column names the test or run that shows the fix and whether it
has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A rate-1/2 row-3 group reads I (v1), then a shifted block, while the
       funnel still holds v1's word, so the shifted group has one of its two
       words. Reading both words of every rotated block costs 1,540 cycles an
       iteration.
     - serious
     - Address bit 0 selects the bank, so the two adjacent words of a block
       come from the two macros of a lane group in one cycle.
     - Model cycle count per rate; bench ``FIGURE iteration_cycles``.
   * - R2
     - At Z = 128 and shift 10, group 9 needs words 9, 10 and 0, and one
       select per block takes the empty lanes of word 10.
     - serious
     - A select for each group, and two cycles for every group that crosses
       the wrap (see S1).
     - Model against RTL at every rate; bank-map check over the wrap groups.
   * - R3
     - The parity check had no hard decisions and v3 was never decided, so a
       frame with v3 received wrongly failed row 1 in every iteration.
     - serious
     - Decision store for every stored variable; the accumulator decides v3
       from its channel value and new message, and counts row 1.
     - Bench run ``rate12``, which carries frames with v3 received wrongly.
   * - R4
     - Twelve strands tile row 1 for every phi only with windows of one trip
       round the four sub-blocks, which the budget had not counted.
     - serious
     - Windows of four checks, boundary metrics in free edge-bank words,
       counted by the model.
     - Model cycle count; RTL equal to the model; bank map boundary region.
   * - R5
     - SRAM inputs need up to 1.03 ns of hold (slow) and 0.40 ns (fast), so a
       register at the pin misses by about 0.75 ns on about 400 pins a core.
     - serious
     - Hold repair at slow and fast corners, with delay cells in the pin
       channels, which are sized for them.
     - Routed hold at both corners on the core: +0.117 ns at the fast corner
       in sign-off (runs/009).
   * - R6
     - A frame that ends at beat 200 leaves its core waiting for ever and the
       arbiter waiting for its tag.
     - serious
     - ``load_*`` ends every frame good or bad; the core releases the half on
       bad; tags are given only at a good end.
     - Bench run ``malformed``.
   * - R7
     - Settings reached the cores live, so a write in mid-frame changed the
       iteration limit or the offset of a frame in flight.
     - serious
     - Settings travel with the frame on ``load_*`` and are held per channel
       half.
     - Bench run ``settings``.
   * - R8
     - A one-cycle event in ``clk`` falls between ``axil_clk`` edges half the
       time.
     - serious
     - Counters and sticky status stay in ``clk`` and are read as synchronous
       data.
     - Bench run ``registers`` (events on both phases, RW1C, counter clear).
   * - R9
     - A rate-4/5 check with d = 18 writes its first edge 25 cycles after its
       read.
     - minor
     - The loop is counted per word as eight stages; the reading stays on
       the open-items list.
     - Assertions in ``ldpc_core`` on every lane's read-to-write distance
       (bounds 13 for the variable sweep, 16, 20 and 34 for the check sweep),
       held in the core regression and the top-level testbench. The
       accumulator's reads have their own bound checker in the core
       regression.
   * - R10
     - Scan outputs are unconstrained endpoints in ``func``.
     - minor
     - Scan ports bounded in both modes.
     - ``signoff run --early`` on both levels in CI.
   * - R11
     - The channel bank between lane group 0's banks blocked their vertical
       routes.
     - minor
     - Lane group 0 on the north edge, lane group 1 on the south edge.
     - Core global route: no gcell short of real tracks, the tightest at 137%
       of the adjusted capacity at the west edge (runs/008).
   * - R12
     - The core cell table had no room for the result buffer, decision store
       and hold cells.
     - minor
     - Table recounted to 21,000; the outline follows the first synthesis.
     - First synthesis count in ``runs/``.
   * - R13
     - An L narrower than 300 um meets only inside the keep-out.
     - minor
     - Both arms of the L at least 300 um wide.
     - Floorplan check in CI.
   * - S1
     - Rate 1/2, Z = 128, shift 2: checks 120 to 127 need variables 122 to
       127 and 0 to 1, in words 10 and 0 of an 11-word sub-block. Both are
       even offsets, so they lie in one macro, and one select would take
       word 10's empty lanes.
     - serious
     - Every group that crosses a sub-block's wrap is read in two cycles and
       written in two masked cycles, one select for each side; the model
       counts them.
     - Model cycle count; model against RTL at every rate.
   * - S2
     - With early stop, a core that finishes tag 1 early could start its next
       frame's variable sweep and overwrite tag 1's decisions while tag 0 is
       still decoding elsewhere.
     - serious
     - A frame's first variable sweep waits until the previous result's last
       beat has been accepted, and a core decodes its frames in tag order.
     - Bench run ``backpressure``: a frame that never converges, then eleven
       one-iteration frames, so that cores hold a second frame behind an
       early result, with random ready.
   * - C1
     - The top's router found no antenna fault on ``u_core1/rst_n``, while
       sign-off's check found a ratio of 382 against 200. The core's LEF gave
       that input's gate area on Metal5, where the core's own wiring first
       reaches the gate, so the router left the top's Metal4 wire out of the
       ratio. Sign-off puts the gate at the pin.
     - serious
     - The core's abstract states every input's gate area on the pin's own
       layer, and the top's router repairs the nets into the cores on
       global routes, before detailed routing.
     - The router's check on the old layout with the new LEF finds both nets
       that sign-off found; sign-off's ``antenna`` of the top passes (run
       010).
   * - C2
     - The core's RTL check found 122 registers differing from the RTL, all in
       the check unit and the decision funnel or fed from them. Synthesis
       names element i of a one-bit unpacked array (``group_sign_q [12]``)
       as bit i, while sign-off's RTL reader flattens the array with element
       0 at the top bit, so equal names paired mirrored bits.
     - minor
     - The four such registers that are assigned whole are declared as
       packed vectors, which both tools name alike. The ``[[retimed]]`` entry
       that had hidden them is removed.
     - Sign-off's ``rtl`` check of the core proves all 7,980 registers
       (run 010).
   * - C3
     - In ``shift`` the top's reset exceptions reached every register behind
       the synchronizers' test-mode bypass (1,568 endpoints), and the
       ``clk`` to ``dmd_clk`` bound took in the input FIFO's write side (1,178
       endpoints), while their comments named only the synchronizers.
     - minor
     - Reset and crossing exceptions end at the first stages and beat
       registers they name, and the bypass paths have exceptions of their
       own with their reason. Excepted endpoints fell from 5,706 to 3,364.
     - ``make exception-report`` lists the endpoints under each exception
       per mode, and fails on an exception it cannot attribute (run 010).
   * - C4
     - The frozen RTL filled 50.4% of the core's rows, since the outline came
       from the first synthesis, and the floorplan check allowed 3 points.
     - minor
     - The outline is derived again from the frozen netlist at 52%
       (1,870.08 x 1,186.92 um), and the check allows half a point.
     - Floorplan check: 51.9%, and the old outline fails it.
   * - P1
     - A spare group's scan flop with its clock pin tied is an unclocked
       register (about 40 in the core and 60 at the top), so the flow's
       constraint check and sign-off's ``constrained`` fail, and a stitch
       that meets the spares stops.
     - serious
     - Spares go in after the stitch and before the clock tree. Each spare
       flop's clock pin joins the ungated clock net of the flops nearest to
       it, its data, scan input and scan enable are tied low and its reset
       high, and it is listed as unscanned.
     - Release 1.1: the place stage's constraint check, sign-off's
       ``constrained`` and the floorplan check's scan cover on the finished
       layouts (run 012).
   * - P2
     - The core's ECO round always runs and starts by removing fill, and the
       kit's decap cells are spacers, so a refill with plain fill leaves the
       core's final layout without decap.
     - serious
     - Every ECO round puts decap back after its detailed placement. The
       finishing stage counts decap cells and their capacitance in the final
       database and stops on a count of zero.
     - Decap counts of both levels in run 012. ``make decap-missing`` runs
       the finishing stage on an ECO database stripped of its fill and sees
       it stop.
   * - P3
     - An ECO planned as an RTL edit in place makes a clean checkout
       synthesize a new top, whose frozen check against 1.1 fails on nearly
       every cell, and a start built from an old commit is missing in a
       shallow clone.
     - serious
     - The 1.1 RTL and scripts stay. The change is a patch in ``eco/``
       applied to a copy, the ECO stage starts from the top's routed database
       of the same build, and the ECO has a sign-off configuration of its own.
     - Run 014: one ``make signoff`` from a clean checkout built 1.1, signed
       it off, ran the ECO stage and signed the ECO off, with ``frozen``
       passing and a moved cell failing it (``[[fault]]``).
   * - P4
     - The input FIFO's write pointer has no reset and is cleared by the
       flush, so after ``dmd_rst_n`` alone the planned ``input_pending`` bit
       reads 1, or a random value in gate simulation, for the whole reset.
     - serious
     - The bit is low while ``read_flush`` is high, and the specification
       says so.
     - The patched testbench reads ``STATUS`` during and just after each
       reset alone in mid-traffic, on the RTL and on both netlists from
       random starts (sign-off's ``bench`` and ``gatesim``, run 014), and
       fails when the flush mask is left out (``doc/testbench.rst``).
   * - P5
     - ``rst_n`` passed separate synchronizers into ``clk`` and ``dmd_clk``.
       At the rated clocks both ``clk`` edges come first, so the decoder was
       in reset while ``s_axis_tready`` stayed high for up to about 19 ns,
       and 16 to 18 beats in 16 resets were accepted and lost. A
       ``dmd_rst_n`` or ``axil_rst_n`` reset also left each ready high one
       edge into the reset.
     - serious
     - The ``clk`` domain takes its reset only from the ``dmd_clk`` copy of
       ``rst_n``, which lowers ``s_axis_tready`` at once. Every ready of a
       port is gated by its domain's synchronized reset.
     - Bench run ``reset_entry`` (16 resets of each port at random phases,
       every count 0 on release 1.3 and not on 1.2), its three planted
       faults, and the FIFO and register-file unit benches (run 019).
   * - P6
     - With ``rst_n`` reaching ``clk`` only through ``dmd_clk``, a decoder
       reset while ``dmd_clk`` is stopped does nothing, and a release just
       after a ``dmd_clk`` edge that resolves late needs a third cycle of
       each clock.
     - minor
     - The interface and the integration notes require ``clk`` and
       ``dmd_clk`` to run while ``rst_n`` is asserted and for three cycles
       of each after its release, and say that ``rst_n`` has no effect while
       ``dmd_clk`` is stopped.
     - A documented limit. No test stops ``dmd_clk`` during a reset.
   * - P7
     - During a reset of ``rst_n`` the register slave stays open, so a write
       of ``IRQ_STATUS`` or ``COUNT_CLEAR`` is answered while the counters
       are in reset, and acts zero times where the interface said once.
     - minor
     - Register access stays open through a decoder reset, so that settings
       can be written. The interface states the outcome: counter reads
       return 0, and such a write is answered and has no effect.
     - Stated in the reset table. No bench run writes a clear during
       ``rst_n``.
