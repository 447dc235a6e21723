Project checks
==============

Continuous integration takes the core through synthesis, floorplan, grid,
global placement and scan stitching (``make ci-core-place``). We then run
three checks on what that flow leaves in ``build/flow/ldpc_core/``. The
floorplan check and the equivalence job are our own, and the early sign-off
runs are the sign-off command's, configured in ``signoff/``. Each target fails
the build on any miss. A check that cannot run (missing file, unread input,
crash, time-out) fails too.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - check
     - time
   * - ``ci-core-floorplan``
     - ``global_place.odb``, synthesized netlist, ``flow/ldpc_core/setup.tcl``
     - floorplan and scan targets of the core
     - about 15 s
   * - ``ci-top-floorplan``
     - the top's ``global_place.odb``, ``flow/ldpc_top/setup.tcl``, the core's
       chain lengths
     - floorplan and scan targets of the top
     - a few seconds, once the top is placed
   * - ``ci-core-equiv``
     - ``global_place.v`` against the core's RTL
     - sequential equivalence
     - about 25 s
   * - ``early-core``
     - ``global_place.def``
     - sign-off ``--early`` in both modes
     - about 70 s
   * - ``early-top``
     - a netlist of the top, synthesized with the core as a black box
     - sign-off ``--early`` in both modes
     - about 25 s

The targets are in ``flow/ci.mk``, and the commands of the equivalence checker
in ``tools/equiv.sh``. The times are from runs with four threads on a shared
machine, after a core flow of about 30 s.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` reads the placed database through the router
and prints one line per item, ``PASS``, ``FAIL`` or ``INFO``. The figures of
the specification are written in the script, and the flow's own settings are
judged against them, so a setting that drifts fails here rather than passing
against itself.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - holds
   * - ``utilization``
     - core
     - cell area of the synthesized netlist, with the LEF sizes, over the row
       area, 52% +- 0.5 points, which is what rounding the outline to whole
       rows needs. The rows are the core area less the macros and their
       halos.
   * - ``placed_area``
     - both
     - reported only. The same ratio after global placement, which includes
       the scan flops, the scan enable tree and the repair buffers.
   * - ``pins``
     - both
     - every ``load_*`` pin on the west edge and every ``result_*`` pin on the
       east edge of the core. ``s_axis_*`` west, ``m_axis_*`` east,
       ``s_axil_*`` and ``irq`` north at the top.
   * - ``orientation``
     - both
     - every macro in R0, MX, MY or R180
   * - ``lane_group_0``, ``lane_group_1``
     - core
     - both ``u_bank0`` macros in the north half with their signal pins facing
       south, both ``u_bank1`` macros in the south half facing north
   * - ``signal_setting``, ``signal_range``
     - both
     - the flow's ``signal_top_layer`` and the database's routing range end at
       Metal5 (core) or TopMetal1 (top)
   * - ``pin_layers``, ``signal_wires``
     - both
     - no signal pin or wire above that layer, supply pins on TopMetal1
       (core) or TopMetal2 (top)
   * - ``grid_layers``
     - both
     - core stripes on Metal1, Metal5 and TopMetal1 only. No top stripe above
       TopMetal2.
   * - ``aspect``
     - top
     - die width over height 1.5 within 0.5%
   * - ``keep_out_setting``, ``keep_out``
     - top
     - the flow keeps out at least 300 um, and no placed cell, row, wire, via
       or pin below TopMetal1 enters the south-west 300 um square
   * - ``arms``
     - top
     - the west column and the south strip of the L at least 300 um wide
   * - ``channels``
     - top
     - four cores, every gap between neighbouring cores at most 40 um, and no
       other macro in it
   * - ``scan_chain_N``
     - both
     - chain N runs from ``scan_in[N]`` to ``scan_out[N]``, on one clock, the
       clock that ``scan_chains`` in the level's setup plans for it, and does
       not end on the first stage of a synchronizer
   * - ``scan_balance``
     - both
     - the chains of each clock within 10% of the longest
   * - ``scan_ports``, ``scan_cover``
     - both
     - a chain from every ``scan_in`` port, and every flip-flop of the level
       in a chain

Chains are traced through the netlist, not taken from the flow's reports. From
each ``scan_in`` port the script follows the net through buffers and inverters
to the next scan data pin, that flop's ``Q``, and so on to a ``scan_out``
port. The clock of each flop is traced from its clock pin through buffers and
clock gates to a clock port. At the top a chain that enters a core continues
at the core's ``scan_out`` pin of the same index, and counts the length that
the core's check wrote to ``build/ci/ldpc_core_chains.txt``. A path that
passes only through cores whose chains are unknown is not counted as a chain.

The make variable ``SCAN_STITCHED`` says whether chains are expected. At 0 (the
default) a level without chains prints ``INFO scan not stitched, and no chains
are expected yet`` and passes. At 1 the same level fails. Chains that are found
are judged in either case.

Equivalence
-----------

The equivalence checker proves ``global_place.v``, the last netlist of the CI
flow, equal to the core's RTL. The SRAMs are black boxes, compared at their
pins. The job holds ``scan_en`` at 0 and takes ``scan_out`` off both sides,
because the RTL ties the scan outputs and the flow drives them from the
chains. Registers are not paired by name, and the proof holds for every
power-up state of the netlist. The inner stages that synthesis writes guide
the search. The job stops before the proof if any RTL file differs from the
one that synthesis read (by the hashes in its run record), because an edit
between the two steps would show as a difference.

The reference keeps an x wherever the RTL reads past the end of an array, and
the job lets such an x take any value. These reads are in the read funnel
(``lanes``), the write funnel (``lanes``, ``lane_mask``, ``fine_lanes``,
``fine_mask``) and the decision store (``words``). Synthesis and simulation
may give different values there, so the proof says nothing about them.

Early sign-off
--------------

``early-core`` runs the sign-off command with ``--early`` on the core's placed
DEF. CI places no top, so ``early-top`` runs on a netlist of the top that
synthesis writes with the core as a black box. That needs no core views, and
it leaves the paths into and out of the cores unjudged until the flow has
written the core's Liberty views, which sign-off then reads. Both runs read
the two modes of the level's constraints and hold them to the port budgets.
The top's budgets are the specification's. The core's are ours, from the
floorplan notes (5.0 ns of each period outside the core for data ports,
2.5 ns for ``rst_n``, 20.0 ns in ``shift``), and stand in
``signoff/ldpc_core.toml``.

The sign-off command reads layouts with the open flow's IHP technology LEF,
whose TopVia1 and TopVia2 generate rules are ``viagen56`` and ``viagen67``.
The kit's own LEF calls them ``viaTop1Array`` and ``viaTop2Array``, so a DEF
written by a flow that reads the kit's LEF stops the sign-off reader at its
first TopVia1 via. The flow reads the open flow's technology LEF for that
reason.

Seen to fail
------------

Each check was run once on a bad input made from a good database by a short
script, outside the repository, except the stricter antenna check in the
last row, whose bad layout the repository draws and CI checks (``make
antenna-strict-bad``; see the sign-off notes, "Stricter antenna check").

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan, core
     - lane group 0 even bank turned R90, ``load_valid`` moved to the east edge
     - ``FAIL pins load_* must be west: load_valid (east)``, ``FAIL
       orientation turned: u_bank0.u_even.u_macro R90``, ``FAIL
       lane_group_0``, exit 1
   * - floorplan, top
     - a cell moved to (100, 100) um and a Metal2 wire drawn from (50, 50) to
       (50, 250) um
     - ``FAIL keep_out inside 300.0 um: cell _06086_, clk on Metal2``, exit 1
   * - floorplan, top
     - ``u_core1`` moved 30 um east
     - ``FAIL channels u_core0 to u_core1 70.00 um``, exit 1
   * - scan, core
     - chain 1 cut after its 1,000th flop, which then drives ``scan_out[1]``
     - ``FAIL scan_balance clk: 4 chains of 1000 to 2056 flops, 51.4%
       apart``, ``FAIL scan_cover 7166 of 8222``, exit 1
   * - scan, top
     - the first stage of ``u_input_fifo.u_enable_sync`` made a scan flop on
       chain 16 alone
     - ``FAIL scan_chain_16 ... clock dmd_clk where the flow plans clk, ends
       on the first stage``, exit 1
   * - scan, core
     - unstitched core with ``SCAN_STITCHED=1``
     - ``FAIL scan not stitched, and chains are expected``, exit 1
   * - equivalence
     - one ``sg13g2_nand2_1`` of ``global_place.v`` changed to
       ``sg13g2_nor2_1``
     - a difference at ``u_bank0.u_even.u_macro`` pin ``B_DIN[29]``, exit 1,
       after 3 min 20 s
   * - equivalence
     - a run record whose hash of ``rtl/ldpc_core.sv`` differs from the file
     - ``RTL differs from what synthesis read: rtl/ldpc_core.sv``, exit 1
   * - stricter antenna
     - a gate of 0.13 um2 under 52 um2 of Metal1, with a diode of 1 um2 that
       only Metal2 joins
     - one item in each of ``Ant.b_Metal1`` to ``Ant.b_TopMetal2``,
       ``FAIL antenna-strict: antenna_bad: 7 items``, exit 1
