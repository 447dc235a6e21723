Integration notes
=================

These notes are for the chip team that places ``ldpc_top``. Ports and
registers are specified in ``interface.rst``, the floorplan is derived in
``floorplan.rst`` and the chains are described in ``scan.rst``. Figures come
from run 019 (``runs/019-reset-order.rst``), the layouts of release 1.3,
unless another run is named.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - keep-out
     - pins
   * - ``ldpc_top``
     - 4,161.12 x 2,774.52 um (11.55 mm2), 3:2
     - a 300 um square at the south-west corner for the chip's process
       monitor, with no cells and no wires below TopMetal1
     - west (above the keep-out): ``s_axis_*``, ``dmd_clk``, ``dmd_rst_n``,
       ``clk``, ``rst_n``; east: ``m_axis_*``; north: ``s_axil_*``, ``irq``,
       ``axil_clk``, ``axil_rst_n``; south (east of the keep-out):
       ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
   * - ``ldpc_core``
     - 1,870.08 x 1,186.92 um (2.22 mm2)
     - the abstract blocks Metal1 to TopMetal1 over the whole outline
     - west, 527 to 920 um from the south edge: ``load_*``, ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``; east, 267 to
       920 um: ``result_*``, ``status_*``, ``scan_out[3:0]``

Signal pins of both levels are on Metal3 on the west and east edges and on
Metal4 on the north and south edges, at least 20 um from the corners. The top
places the four cores unrotated in a 2 x 2 array with 40 um channels. Every
wire between cores runs in a channel, since only TopMetal2 crosses a core.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid
     - static drop, budget
     - static drop, run 019
   * - ``ldpc_top``
     - ``VDD``, ``VSS`` on TopMetal2
     - Metal1 rails, TopMetal1 and TopMetal2 straps (2.2 um at 75.6 um pitch);
       TopMetal2 crosses each core and joins its TopMetal1 straps by vias
     - 1.5% of the supply
     - 0.100% (VDD), 0.087% (VSS), estimate
   * - ``ldpc_core``
     - ``VDD``, ``VSS`` on TopMetal1
     - Metal1 rails, TopMetal1 straps (2.2 um at 75.6 um pitch), Metal5
       straps over each SRAM (2.2 um at 25.2 um pitch)
     - 1.5% of the supply, from its pins
     - 0.079% (VDD), 0.059% (VSS)

The 3% static drop allowed per rail is split evenly between the two levels.
The chip's grid must reach every TopMetal2 strap of the top. The top's figure
rests on the core's Liberty view for the cores' current, so it is an
estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - relation
   * - ``clk``
     - 8.474 ns (118 MHz)
     - 40 ns
     - master
   * - ``axil_clk``
     - 16.948 ns, ``clk`` divided by 2
     - 40 ns, follows ``clk`` undivided
     - rising edges aligned with ``clk`` at the block's pins; the block's
       constraints define it as a generated clock of ``clk``
   * - ``dmd_clk``
     - 13.888 ns (72 MHz)
     - 40 ns
     - asynchronous; every signal from it crosses the input FIFO's Gray
       pointers and two-stage synchronizers

The chip's clock tree must deliver ``clk`` and ``axil_clk`` from one source,
with their skew in the chip's budget.

The three reset ports (``rst_n``, ``axil_rst_n``, ``dmd_rst_n``) are
independent, active low and may be asserted in any order. ``axil_rst_n`` and
``dmd_rst_n`` pass a two-stage synchronizer in their own domains. ``rst_n``
passes one in ``dmd_clk``, which lowers ``s_axis_tready``, and reaches
``clk`` only through that copy. ``clk`` and ``dmd_clk`` must therefore both
run while ``rst_n`` is asserted and for three cycles of each after its
release. While ``dmd_clk`` is stopped, ``rst_n`` has no effect, so a chip
that stops ``dmd_clk`` when the demodulator loses lock must run it through
every decoder reset. The clocks that each reset needs, its shortest pulse and the edges
at which it acts are given in the interface specification (sections "Clocks
and resets" and "Reset timing"), and the outcome of resetting one domain
alone in its reset table. In short:

- ``rst_n`` resets the cores and the ``clk`` logic, loses every frame in the
  decoder and empties the input FIFO. ``s_axis_tready`` falls before the
  decoder enters reset, so no beat is accepted while it is in reset.
- ``dmd_rst_n`` resets the FIFO's write side and drops the frame that was
  open at the input. Decoding and output go on.
- ``axil_rst_n`` returns the registers to their reset values. Decoding goes
  on, and frames already passed to a core keep their settings.

After ``rst_n`` or ``dmd_rst_n`` is released, ``s_axis_tready`` stays low
until the input FIFO has been emptied on both sides. A chip that wants one
reset for the whole block can tie the three to one source.

Port budgets
------------

The budgets are the outside delays that the block's constraints assume, in
ns from the clock edge at the block's pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function mode
     - shift mode
   * - ``s_axis_*``
     - ``dmd_clk``
     - 5.6 in and out, 10 fF load
     - 5.6
   * - ``m_axis_*``
     - ``clk``
     - 4.2 in and out, 30 fF load
     - 4.2
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 9.3 in and out, 20 fF load
     - 9.3
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 4.2
     - 20.0, half the shift period
   * - ``axil_rst_n``, ``dmd_rst_n``
     - own clock
     - bounded to one period into the synchronizer, no hold check
     - the same, and also into every register of the domain through the
       test-mode bypass
   * - ``rst_n``
     - ``clk``
     - bounded to one ``clk`` period into its synchronizer in ``dmd_clk``,
       no hold check
     - the same, and also into every register that it resets through the
       test-mode bypass
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - static, set before the clocks run
     - static

Every input is driven by an ``sg13g2_buf_4`` in the constraints. Inside the
top, each core's data ports keep 5.0 ns of the period for the top's side,
which sign-off of the core also assumes (``floorplan.rst``).

Test
----

Shift needs ``test_mode`` and ``scan_en`` at 1, with every clock port at
25 MHz and the reset ports held inactive. ``test_mode`` opens every clock
gate, bypasses the reset synchronizers and holds both ports of every SRAM off,
so neither shift nor capture writes the arrays. The SRAMs are not covered by
scan, and their BIST ports are tied off inside the wrappers.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 15 (``scan_in[4n+m]`` to ``scan_out[4n+m]``)
     - ``clk``
     - 2,021 or 2,022: 26 or 27 top flops, then chain m of core n (1,995)
   * - 16
     - ``axil_clk``
     - 70
   * - 17
     - ``dmd_clk``
     - 1,192

A full load takes 2,022 shift cycles. Every chain has one clock, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The chain simulations of ``make signoff`` shift a pattern
through every chain of both levels' placed netlists, in which the chains are
stitched. Later stages only add buffers and hold cells between flops.

Spare cells, revision ties and decap
------------------------------------

From release 1.1 both levels hold spare groups for metal-only changes. A
group has two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``,
one each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1`` and ``sg13g2_buf_4``, one scan flop with reset
(``sg13g2_sdfrbpq_1``) and four tie cells of its own, two of each value. The
kit allows a tie cell eight loads, and a group has 26 input pins to tie, so
one tie cell of each value is not enough. Names start with ``spare_N_``.

- The logic and tie cells are do-not-touch. Their inputs are tied, the nand,
  nor, inverter and mux inputs low and the others high, and their outputs
  are open.
- The spare flop is unscanned. Data, scan input and scan enable are tied low
  and the reset high. Its clock pin is on the ungated clock net of the flops
  nearest to it, so the tree reaches it: ``clk`` in the core, and at the top
  ``dmd_clk`` along the input FIFO's write side, ``axil_clk`` beside the
  register file and ``clk`` elsewhere.
- Groups stand on a grid of about 200 um over the rows, leaving out points on
  a macro, its halo or the keep-out. The output arbiter's centre lies 358 um
  from the nearest grid point, so it has a group of its own (top group 62).
  The register file, the input FIFO's read side and the dispatcher have a
  grid group within 48, 35 and 65 um of their centres.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of the placed cells
   * - ``ldpc_core``
     - 36
     - 576
     - 1.5% of 38,256
   * - ``ldpc_top``
     - 63
     - 1,024, with the 16 spare revision ties
     - 10.4% of 9,821

The ``REVISION`` register's bits 15 to 0 each come from a tie cell of their
own (``u_register_file.g_revision_bit[i].u_tie``). The layout places each
next to the read multiplexer gate that it drives, with a spare tie cell of
the other value beside it (``spare_revision_i``), so a metal-only change can
flip bit i by moving that one gate input to the spare.

Release 1.3 is laid out from RTL and uses no spare cell. Release 1.2's
metal-only ECO used 9 spare cells of the release 1.1 top (run 014).

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of
four sites or more before the detailed route, and plain fill cells the rest.
The ECO round puts them back after its detailed placement. The finishing
stage counts them in the final database and stops if there are none. The
capacitance of each cell is simulated from the kit's netlist at 1.20 V and
25 C (17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8``).

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - capacitance
   * - ``ldpc_core``
     - 40,744
     - 1,335.9 pF
   * - ``ldpc_top``, own cells
     - 167,258
     - 5,891.8 pF

.. csv-table:: Spare groups of ``ldpc_core`` (lower left corner of the spare flop, um)
   :header: group, x, y, clock
   :widths: 10, 15, 15, 15

   0, 84.0, 98.3, ``clk``
   1, 109.4, 294.8, ``clk``
   2, 115.7, 699.3, ``clk``
   3, 115.2, 888.3, ``clk``
   4, 105.6, 1088.6, ``clk``
   5, 324.5, 298.6, ``clk``
   6, 323.0, 691.7, ``clk``
   7, 316.3, 899.6, ``clk``
   8, 525.6, 294.8, ``clk``
   9, 522.2, 691.7, ``clk``
   10, 525.6, 888.3, ``clk``
   11, 719.5, 291.1, ``clk``
   12, 730.6, 695.5, ``clk``
   13, 733.0, 884.5, ``clk``
   14, 939.4, 294.8, ``clk``
   15, 944.6, 491.4, ``clk``
   16, 941.8, 691.7, ``clk``
   17, 928.8, 873.2, ``clk``
   18, 1146.7, 298.6, ``clk``
   19, 1149.1, 495.2, ``clk``
   20, 1152.0, 688.0, ``clk``
   21, 1145.8, 892.1, ``clk``
   22, 1348.8, 291.1, ``clk``
   23, 1358.9, 495.2, ``clk``
   24, 1360.8, 691.7, ``clk``
   25, 1353.6, 892.1, ``clk``
   26, 1562.4, 291.1, ``clk``
   27, 1562.4, 495.2, ``clk``
   28, 1573.4, 691.7, ``clk``
   29, 1557.1, 884.5, ``clk``
   30, 1771.7, 98.3, ``clk``
   31, 1769.8, 294.8, ``clk``
   32, 1782.2, 491.4, ``clk``
   33, 1770.2, 695.5, ``clk``
   34, 1773.6, 888.3, ``clk``
   35, 1777.0, 1084.9, ``clk``

.. csv-table:: Spare groups of ``ldpc_top`` (lower left corner of the spare flop, um)
   :header: group, x, y, clock
   :widths: 10, 15, 15, 15

   0, 106.1, 499.0, ``dmd_clk``
   1, 106.6, 695.5, ``dmd_clk``
   2, 104.6, 895.9, ``dmd_clk``
   3, 103.7, 1092.4, ``dmd_clk``
   4, 99.4, 1292.8, ``dmd_clk``
   5, 109.4, 1489.3, ``dmd_clk``
   6, 106.6, 1685.9, ``dmd_clk``
   7, 105.1, 1886.2, ``dmd_clk``
   8, 106.6, 2079.0, ``clk``
   9, 98.4, 2275.6, ``clk``
   10, 106.6, 2475.9, ``clk``
   11, 97.4, 2676.2, ``clk``
   12, 304.3, 502.7, ``dmd_clk``
   13, 301.0, 691.7, ``dmd_clk``
   14, 304.8, 884.5, ``dmd_clk``
   15, 303.8, 1088.6, ``dmd_clk``
   16, 316.3, 1285.2, ``clk``
   17, 294.7, 1489.3, ``clk``
   18, 304.3, 1685.9, ``clk``
   19, 305.3, 1882.4, ``clk``
   20, 301.9, 2075.2, ``clk``
   21, 303.8, 2283.1, ``clk``
   22, 303.4, 2472.1, ``clk``
   23, 307.2, 2676.2, ``axil_clk``
   24, 495.4, 98.3, ``dmd_clk``
   25, 501.1, 298.6, ``dmd_clk``
   26, 702.2, 98.3, ``dmd_clk``
   27, 700.8, 298.6, ``dmd_clk``
   28, 900.0, 98.3, ``dmd_clk``
   29, 899.5, 298.6, ``dmd_clk``
   30, 1097.3, 98.3, ``dmd_clk``
   31, 1098.2, 298.6, ``dmd_clk``
   32, 1297.9, 102.1, ``clk``
   33, 1291.7, 294.8, ``clk``
   34, 1495.7, 98.3, ``clk``
   35, 1494.2, 298.6, ``clk``
   36, 1694.4, 98.3, ``clk``
   37, 1690.6, 298.6, ``clk``
   38, 1889.3, 98.3, ``clk``
   39, 1890.7, 298.6, ``clk``
   40, 2087.5, 98.3, ``clk``
   41, 2091.8, 298.6, ``clk``
   42, 2289.6, 98.3, ``clk``
   43, 2288.2, 298.6, ``clk``
   44, 2485.0, 98.3, ``clk``
   45, 2482.6, 298.6, ``clk``
   46, 2671.2, 102.1, ``clk``
   47, 2680.3, 298.6, ``clk``
   48, 2882.4, 98.3, ``clk``
   49, 2881.9, 298.6, ``clk``
   50, 3075.8, 98.3, ``clk``
   51, 3080.2, 298.6, ``clk``
   52, 3273.6, 98.3, ``clk``
   53, 3274.1, 294.8, ``clk``
   54, 3470.4, 98.3, ``clk``
   55, 3473.8, 298.6, ``clk``
   56, 3669.6, 98.3, ``clk``
   57, 3671.0, 298.6, ``clk``
   58, 3870.2, 98.3, ``clk``
   59, 3879.8, 298.6, ``clk``
   60, 4068.5, 98.3, ``clk``
   61, 4069.9, 298.6, ``clk``
   62, 4137.6, 653.9, ``clk``

Antenna figures at the core's pins
----------------------------------

The core's LEF carries the antenna figures of each signal pin. Each input's
gate area is stated on the pin's own layer (Metal3), where the core's wiring
may first reach a gate, so that a router reading the LEF judges the nets into
the core as sign-off does.

.. list-table::
   :header-rows: 1

   * - pins
     - figure
     - values
   * - 59 inputs
     - gate area (``ANTENNAGATEAREA``, Metal3)
     - 0.109 um2 (34 pins, mostly ``load_data``), 0.181 to 0.725 um2 (24
       pins), 1.451 um2 (``clk``)
   * - 51 outputs
     - diffusion area of the driver (``ANTENNADIFFAREA``)
     - 0.709 um2 each
   * - every signal pin
     - partial metal area inside the core, and its largest cumulative ratio
       (``ANTENNAMAXAREACAR``)
     - at most 84.3 (``clk``) against the rule's 200, except ``scan_en`` at
       175.2, which has 2.02 um2 of diffusion inside the core and so a far
       higher allowed ratio

With these figures the top's router found the nets into the cores that
would break the rule and repaired them on global routes with jumpers, and
sign-off's antenna check of the top passes.

The project's stricter antenna check, which takes no net as protected by a
diode that only a higher metal joins (``doc/signoff.rst``, "Stricter antenna
check"), found no item in the core's GDS or the top's (run 019).

Hand-off views
--------------

``make views`` collects these files from the layouts and sign-off runs of
``make signoff`` into ``build/views/``. The sizes are those of run 019
(``runs/019-reset-order.rst``).

.. list-table::
   :header-rows: 1

   * - view
     - ``ldpc_top``
     - ``ldpc_core``
     - made by
   * - GDS
     - ``ldpc_top.gds``, 76.5 MB
     - ``ldpc_core.gds``, 52.0 MB
     - the flow's GDS merge
   * - netlist
     - ``ldpc_top.v``, 1.49 MB
     - ``ldpc_core.v``, 6.20 MB
     - sign-off's export of the routed layout
   * - SPEF, slow, typical and fast
     - ``ldpc_top_slow.spef``, ``_typ``, ``_fast``, 16.0 MB each
     - ``ldpc_core_slow.spef``, ``_typ``, ``_fast``, 47.4 MB each
     - sign-off's extraction at each corner
   * - SDC, ``func`` and ``shift``
     - ``ldpc_top_func.sdc``, ``ldpc_top_shift.sdc``, 114 kB each
     - ``ldpc_core_func.sdc``, ``ldpc_core_shift.sdc``, 48 kB each
     - the constraints as sign-off read them at the slow corner
   * - LEF with pin antenna figures
     -
     - ``ldpc_core.lef``, 48 kB
     - the flow's abstract step
   * - Liberty, slow, typical and fast
     -
     - ``ldpc_core_slow.lib``, ``_typ``, ``_fast``, 367 to 371 kB
     - the flow's abstract step, one corner a session

Every view comes from run 019 at commit ``b336aaf`` (``make signoff``).

Estimates
---------

These figures rest on the core's abstract (its LEF and Liberty views) rather
than on its full layout, and are estimates:

- the top's timing across the core's ports, where flat timing of both
  levels' routed netlists and parasitics stands in as the check
  (``make flat-timing``),
- the top's power and static drop, which take the cores' power from their
  Liberty views,
- the core's Liberty views themselves, which are timing models of the routed
  core at one corner each and hold no power or noise data.

The SRAM has slow, typical and fast views, so no figure rests on a
typical-only SRAM model.
