Integration notes
=================

These notes are for the chip team that places ``ldpc_top``. Ports and
registers are specified in ``interface.rst``, the floorplan is derived in
``floorplan.rst`` and the chains are described in ``scan.rst``. Figures come
from run 010 (``runs/010-closure.rst``) unless another run is named.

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
     - static drop, run 010
   * - ``ldpc_top``
     - ``VDD``, ``VSS`` on TopMetal2
     - Metal1 rails, TopMetal1 and TopMetal2 straps (2.2 um at 75.6 um pitch);
       TopMetal2 crosses each core and joins its TopMetal1 straps by vias
     - 1.5% of the supply
     - 0.088% (VDD), 0.083% (VSS), estimate
   * - ``ldpc_core``
     - ``VDD``, ``VSS`` on TopMetal1
     - Metal1 rails, TopMetal1 straps (2.2 um at 75.6 um pitch), Metal5
       straps over each SRAM (2.2 um at 25.2 um pitch)
     - 1.5% of the supply, from its pins
     - 0.067% (VDD), 0.058% (VSS)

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
with their skew in the chip's budget. All three clocks must run while their
resets are asserted.

The three reset ports (``rst_n``, ``axil_rst_n``, ``dmd_rst_n``) are
independent, active low and may be asserted in any order. Each passes a
two-stage synchronizer in its own domain and must be held for four cycles of
its clock. The outcome of resetting one domain alone is given in the reset
table of ``interface.rst``. In short:

- ``rst_n`` resets the cores and the ``clk`` logic, loses every frame in the
  decoder and empties the input FIFO. Up to two soft-symbol beats (three
  after a late first synchronizer stage) can still be accepted while the
  decoder enters reset, since ``rst_n`` is asynchronous to ``dmd_clk``.
- ``dmd_rst_n`` resets the FIFO's write side and drops the frame that was
  open at the input. Decoding and output go on.
- ``axil_rst_n`` returns the registers to their reset values. Decoding goes
  on, and frames already passed to a core keep their settings.

After ``rst_n`` or ``dmd_rst_n`` is released, ``s_axis_tready`` stays low for
at most 20 ``dmd_clk`` cycles. A chip that wants one reset for the whole block
can tie the three to one source.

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
   * - ``rst_n``, ``axil_rst_n``, ``dmd_rst_n``
     - own clock
     - bounded to one period into the synchronizer, no hold check
     - the same, and also into every register of the domain through the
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
     - at most 66.4 against the rule's 200, except ``scan_en`` at 285.9,
       which has 2.02 um2 of diffusion inside the core and so a far higher
       allowed ratio

With these figures the top's router found the nets into the cores that
would break the rule and repaired them on global routes with jumpers, and
sign-off's antenna check of the top passes.

Hand-off views
--------------

``make views`` collects these files from the layouts and sign-off runs of
``make signoff`` into ``build/views/``. The sizes are those of run 010.

.. list-table::
   :header-rows: 1

   * - view
     - ``ldpc_top``
     - ``ldpc_core``
     - made by
   * - GDS
     - ``ldpc_top.gds``, 73.0 MB
     - ``ldpc_core.gds``, 51.0 MB
     - the flow's GDS merge
   * - netlist
     - ``ldpc_top.v``, 1.28 MB
     - ``ldpc_core.v``, 6.10 MB
     - sign-off's export of the routed layout
   * - SPEF, slow, typical and fast
     - ``ldpc_top_slow.spef``, ``_typ``, ``_fast``, 14.1 MB each
     - ``ldpc_core_slow.spef``, ``_typ``, ``_fast``, 46.6 MB each
     - sign-off's extraction at each corner
   * - SDC, ``func`` and ``shift``
     - ``ldpc_top_func.sdc``, ``ldpc_top_shift.sdc``, 113 kB each
     - ``ldpc_core_func.sdc``, ``ldpc_core_shift.sdc``, 47 kB each
     - the constraints as sign-off read them at the slow corner
   * - LEF with pin antenna figures
     -
     - ``ldpc_core.lef``, 48 kB
     - the flow's abstract step
   * - Liberty, slow, typical and fast
     -
     - ``ldpc_core_slow.lib``, ``_typ``, ``_fast``, 358 to 367 kB
     - the flow's abstract step, one corner a session

Every view comes from run 010 at commit ``4444c1c`` (``make signoff``).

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
