Scan
====

Both levels use full scan with multiplexed-input scan flops. Synthesis maps
every register to a plain flop (``sg13g2_dfrbpq_1`` or ``_2``), and the flow
replaces each one by its scan twin (``sg13g2_sdfrbpq_1`` or ``_2``) under the
same instance name in the floorplan stage, before the power grid is built
(``flow/scan.tcl``). After the first global placement ``flow/stitch.tcl`` cuts
the flops into chains by clock, orders them by location and wires ``SCD``,
``SCE`` and the chain ports. The RTL declares the scan ports with tied
outputs, so the partition's LEF and RTL agree, and the stitch replaces the
tied drivers.

Chains
------

Each flop's clock is traced from its ``CLK`` pin back through clock gates and
buffers to a clock port, and every chain holds flops of one clock only. Within
a clock the chains differ by at most one flop. In the core the flops of a
clock are cut into bands of equal count from south to north, and each band is
threaded in
columns from west to east, up one column and down the next. The column width
is set from the band's area and flop count, so that the chain wire stays short
in dense and sparse regions alike.

.. list-table:: Core chains
   :header-rows: 1

   * - chain
     - clock
     - length
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 1,995
   * - 1
     - ``clk``
     - 1,995
   * - 2
     - ``clk``
     - 1,995
   * - 3
     - ``clk``
     - 1,995

The core holds 7,980 flops. Chains 0 to 3 run from the west edge, where
``scan_in[3:0]`` lie, to the east edge with ``scan_out[3:0]``.

At the top, each ``clk`` chain port leads into a core (``scan_in[4n+m]`` to
chain m of core n in the netlist), and the stitch puts a segment of the top's
own ``clk`` flops in front of the core pin. The segment lengths are chosen so
that core chain and segment add up to the same length within one flop, using
the core's own chain report. Each top flop then joins the segment whose core
pin is nearest while that segment has room, synchronizer pairs first so that
they stay whole. A segment is threaded by stepping from its core pin to the
nearest flop not yet taken, and is stitched in the reverse order, so that it
ends next to the pin. Buffers that global placement put on the ``scan_in``
net in front of the core are removed, since the segment replaces them.

.. list-table:: Top chains
   :header-rows: 1

   * - chains
     - clock
     - length
     - flops
   * - 0 to 15
     - ``clk``
     - 2,021 or 2,022
     - a segment of 26 or 27 top flops (input FIFO read side, frame
       assembler, dispatcher, arbiter, counters), then chain m of core n for
       chain 4n+m
   * - 16
     - ``axil_clk``
     - 70
     - register file
   * - 17
     - ``dmd_clk``
     - 1,192
     - input FIFO write side and storage

The top's 418 ``clk`` flops thus add 27 cycles to a shift, which takes 2,022
cycles.

Test mode
---------

Shift needs ``test_mode`` and ``scan_en`` both at 1, with every clock port at
25 MHz and ``axil_clk`` following ``clk`` undivided. The RTL holds the design
in a state that is safe to shift:

- every clock gate (``sg13g2_slgcp_1``) is held open through its ``SCE`` pin,
  so flops behind a gate shift with the rest of their clock,
- the reset synchronizers are bypassed, so each reset port acts directly at
  the next edge and the tester holds it inactive while the chains shift (the
  shift testbenches assert this at every shift edge, and the constraints cut
  hold on the bypass in ``shift`` on that ground),
- both ports of every SRAM and their BIST enables are held off, so neither
  shift nor capture writes the arrays,
- every chain has exactly one clock, so no lockup latch is needed.

The spare groups' flops (release 1.1) are not scanned. Each has its data,
scan input and scan enable tied low and its reset tied inactive, and its
clock pin on the ungated clock net of the flops around it. The floorplan
check counts them apart from the scan cover (63 at the top, 36 in a core).

No chain ends on the first stage of a synchronizer, and no segment enters a
core after one. The stitch puts each first stage (``stage1`` of
``ldpc_sync_cell``, which ``ldpc_reset_sync`` also contains) directly in front
of its own second stage, so its output reaches only that flop in shift as in
operation. The top holds 20 such pairs and the core none.

Scan enable
-----------

``scan_en`` reaches every ``SCE`` pin through a buffer tree that the stitch
builds. Each leaf buffer (``sg13g2_buf_2``) drives eight consecutive flops of
a chain, and each buffer above it (``sg13g2_buf_4``) drives eight buffers of
the level below, placed at the centre of its loads. The core's tree has 1,107
buffers in four levels and the top's 241 in three. The buffers are marked
do-not-touch, so that repair keeps the tree as built. Repair still buffers the
long wire from the port to the root.

The cores' ``scan_en`` pins are not leaves of the top's tree. The stitch takes
them off any buffers that global placement put on the port's net and joins
them to the port's net itself, which repair then buffers. Each core's own tree
takes most of the period (its timing view asks for ``scan_en`` 3.4 ns before
the edge), and as a leaf three levels down the pin missed by 0.68 ns in the
placed top.

Area
----

The scan flop is 16 um2 larger than the plain flop. In the core this adds
131,500 um2, which raises the standard cell area at the floorplan from
738,067 um2 (51.5% of the rows) to 869,569 um2 (60.7%). After placement
repair the cells fill 64.2% of the rows, against 53.9% without scan. The
outline in ``doc/floorplan.rst`` was derived from the netlist without scan,
so the 52% starting utilization holds only for that netlist.

What was run
------------

The flow was run through placement of both levels with the scripts above.
The chain report (``scan_chains.rpt``) and the full order of each chain
(``scan_order.txt``) are written beside the level's databases. The shift
simulations run on the placed netlists with the kit's cell models, a stand-in
for the SRAM that stops at any enabled port, and a check bound to every clock
gate that stops if the gate is not held open. They shift a pseudo-random
pattern into every chain at once and compare at least 256 bits of each
output, which must appear exactly one chain length later. The top run then
takes one capture edge with all resets asserted and checks that
``s_axis_tready``, ``m_axis_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid``
are low, which needs the reset bypass. The reset simulations run the RTL in
four states from an unknown start, hold every reset for eight cycles and
check every control output for 32 cycles after the release.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``make scan-core``
     - 4 chains of 1,995 flops
     - 25 s (global placement and placement)
   * - ``make scan-top``
     - 18 chains, 16 of them in ``clk`` at 2,021 to 2,022 flops, 20
       synchronizer pairs
     - about 20 s (synthesis to placement)
   * - ``make scan-sim-core``
     - every chain shifts its pattern through, SRAMs off, gates open
     - 9 s
   * - ``make scan-sim-top``
     - every chain shifts its pattern through, reset bypass seen
     - 35 s
   * - ``make scan-reset-in-shift``
     - each reset port pulsed once in mid-shift, and every run stops on the
       reset assertion with that port low (one core run, three top runs)
     - 28 s
   * - ``make xreset-core``
     - no unknown control output after reset
     - 2 s
   * - ``make xreset-top``
     - no unknown control output after reset
     - 2 s

A trial clock tree of the scanned core (``make clock-core``) met setup by
0.292 ns and hold by 0.100 ns after repair, which inserted 672 hold buffers.
The flow's constraints leave ``test_mode`` and ``scan_en`` free, so the
chain paths from each ``Q`` to the next ``SCD`` are repaired for hold with the
functional paths.

Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flop swap
     - one core flop replaced by a latch in the netlist
     - ``[ERROR FLW-0050] 1 registers have no scan flop``
   * - stitch
     - no chain given for ``clk``
     - ``[ERROR FLW-0062] 8222 flops in clk, which has no chain``
   * - core shift
     - flop 102 of chain 0 fed from flop 100, skipping flop 101
     - ``chain 0: length 2056, 256 bits compared, 138 wrong``
   * - top shift
     - chain 0 given one flop more in the report
     - ``chain 0: length 1962, 256 bits compared, 138 wrong``
   * - floorplan check, top segments
     - the first stage of ``g_write_pointer_sync[2]`` moved from the head of
       chain 0 to the end of its segment, in front of ``u_core0``
     - ``FAIL scan_chain_0 ... leaves for a partition after the first stage``
   * - SRAM check
     - ``test_mode`` at 0 in the core testbench
     - ``port A enabled in test mode (MEN x, BIST_EN 0)``
   * - core reset
     - reset of ``open_q`` removed from the load port
     - ``status_free`` unknown in 32 of 32 cycles
   * - top reset
     - reset of ``s_axil_bvalid`` removed from the register file
     - ``s_axil_bvalid`` unknown in 32 of 32 cycles

The clock gate check was seen to stop only with its condition inverted, which
shows that it is bound to every gate. The reset bypass check of the top was
not seen to fail, since no netlist without the bypass was tried.

Not run: shift-mode timing, which sign-off checks at both corners; the
equivalence check of a stitched netlist, which needs ``scan_en`` held at 0
and the scan outputs left out; any capture pattern beyond the reset bypass,
since the project has no ATPG.
