Floorplan
=========

Both levels are laid out by the Tcl scripts in ``flow/``, driven by
``flow/flow.mk``. Each level has its own setup, floorplan, grid, clock and ECO
files (``flow/ldpc_core/``, ``flow/ldpc_top/``), and the stages in ``flow/``
read them. Macros, pins and supply pins are found by query, by their master
and instance names, so the scripts follow the netlist.

Core partition
--------------

The core holds five SRAMs (685.49 x 219.77 um each, 753,251 um2 in all) and
its standard cells. All pins of the SRAM lie on its lower edge in R0, so every
macro faces north or south.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - orientation
     - lower left (um)
     - pins face
   * - lane group 0, even
     - ``u_bank0.u_even``
     - R0
     - 248.16, 970.93
     - south
   * - lane group 0, odd
     - ``u_bank0.u_odd``
     - R0
     - 953.81, 970.93
     - south
   * - lane group 1, even
     - ``u_bank1.u_even``
     - MX
     - 248.16, 7.56
     - north
   * - lane group 1, odd
     - ``u_bank1.u_odd``
     - MX
     - 953.81, 7.56
     - north
   * - channel bank
     - ``u_channel.u_sram``
     - MX
     - 45.12, 307.33
     - north

Lane group 0's two banks sit side by side on the north edge and lane group
1's on the south edge, each pair centred with a 20 um gap, so lanes 0 to 5
arrive from the north and lanes 6 to 11 from the south and meet in the middle
of the central band. Along each bank's pin edge a 40 um strip of rows is kept
clear of other macros. It takes the capture and write registers of that bank
and the hold delay cells of its inputs. A capture register must sit within
about 100 um of its data pin, because the read leaves only about 1.2 ns after
the SRAM's clock-to-output.

The plan had the channel bank's pins facing east. That cannot be done with
R0, MX, MY or R180, since the pins lie along the 685 um edge. We place the
channel bank mirrored (MX) in the lower west part of the central band, 40 um
from the west edge of the rows and 40 um above the south pin strip, so that
its pins face north into the band where the load port and the variable-node
units sit. The strips west of and below it stay open for routing, and nothing
needs to cross it on the lower metals, because both lane groups reach the band
from their own edge.

Halos are 10 um beside each macro and 2 um along its upper and lower edges,
applied by cutting the rows.

Outline
~~~~~~~

The outline is sized on the frozen RTL. Its scan-ready netlist, each flop
counted at its scan twin's size since the floorplan stage swaps them before
placement, takes 721,556 um2 (30,314 cells). At 52% starting utilization that
needs 1,387,600 um2 of rows. The five SRAMs, their halos and the row margin
take about 829,600 um2 more, so the core needs about 2.217 mm2.

The aspect ratio comes from the top. With arms of 340 um, 40 um between cores,
a 40 um east margin and a 20 um north margin, a 3:2 top needs a core width of
90 + 1.5 h for a core height h. With w h = 2.217 mm2, and the height rounded
to whole rows, this gives 1,870.08 x 1,186.92 um.

The first outline (1,887.36 x 1,198.26 um) was sized on the first synthesis
(745,664 um2, 45,615 cells). Later RTL stored enabled register groups behind
clock gates, and the frozen RTL filled only 50.4% of that outline's rows, so
the outline was derived again. The floorplan check allows half a point around
52%, since one row more or less moves the utilization by about 0.26 points.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,870.08 x 1,186.92 um (2.220 mm2, 314 rows)
   * - rows (die less a 4.8 um margin, macros and halos)
     - 1,390,415 um2
   * - frozen RTL, scan-ready netlist (30,314 cells)
     - 721,556 um2, 51.9% of the rows
   * - frozen RTL with packed register arrays (30,262 cells, run 010)
     - 721,108 um2, 51.9% of the rows
   * - first outline, same netlist
     - 50.4% of its 1,431,957 um2 of rows

The width is a multiple of the 0.48 um site and the height of the 3.78 um row.
The central band runs from 267 um to 920 um, with the channel bank at its
lower west end.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um from the south edge)
   * - west
     - ``load_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``
     - 527 to 920, above the channel bank
   * - east
     - ``result_*``, ``status_*``, ``scan_out[3:0]``
     - 267 to 920

Pins are on Metal3, at least two tracks apart and 20 um from the corners. The
clock pin is on the west edge with the load port, where the top's clock tree
arrives through the west column or the vertical channel. The core's own tree
is built from that pin.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows and join TopMetal1 straps (2.2 um wide, 75.6 um
pitch), which are the partition's supply pins. The SRAM supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) run upright on Metal4 over the whole macro, so each
SRAM gets a macro grid of Metal5 straps (2.2 um, 25.2 um pitch) crossing
them, joined to Metal4 below and TopMetal1 above. ``VDD!`` and ``VDDARRAY!``
both join ``VDD``. Signals use Metal2 to Metal5, and Metal5 over the SRAMs is
shared with their straps.

Port budgets
~~~~~~~~~~~~

The top drives every ``load_*`` input from a dispatcher register in its west
column over a shared bus, and takes every ``result_*`` and ``status_*`` output
into the arbiter in the south strip. The longest route is to the pins of the
east cores: about 340 um across the west column, 1,930 um along the horizontal
channel and up to 600 um up the vertical channel, 2.9 mm in all. We estimate
its share of the period as follows:

.. list-table::
   :header-rows: 1

   * - part of the path in the top
     - slow corner (ns)
   * - clock to output of the top's register
     - 0.45
   * - 2.9 mm of buffered Metal3 to Metal5 at about 0.55 ns/mm
     - 1.60
   * - select or merge logic, two levels
     - 0.50
   * - skew between the top's tree and the core's tree
     - 0.30
   * - margin for detours around channel crossings
     - 0.80
   * - sum
     - 3.65

We round the outside delay up to 5.0 ns, so that the top also has room for a
level or two of its own logic on these paths. Each data port then keeps
8.474 - 0.255 - 5.0 = 3.22 ns inside the core, which is enough for a register
within a few hundred um of its pin. Every port of the core must be registered on its own side: a
combinational path from an input to an output would need 10.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay in ``func`` (ns)
     - in ``shift`` (ns)
   * - ``load_*`` inputs, ``result_ready``
     - 5.0
     - 20.0
   * - ``load_ready``, ``result_*`` outputs, ``status_*``
     - 5.0
     - 20.0
   * - ``rst_n`` (already synchronized in the top)
     - 2.5
     - 20.0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 5.0
     - 20.0
   * - ``scan_en``, ``test_mode``
     - 0.0
     - 0.0

The reset reaches every register, so it gets a smaller outside share and
leaves 5.7 ns for its buffer tree. ``scan_en`` and ``test_mode`` are set before
the clocks run and held, so they get the whole period. Minimum delays are 0.0.
Drivers are ``sg13g2_buf_4`` and every output drives 20 fF, the pin and about
100 um of wire to the next buffer in the top. The partition's timing views are
written from the same file without the drivers.

Top level
---------

The top is a 3:2 rectangle. The process monitor takes a 300 um square at its
south-west corner, and the top's own logic wraps around it in an L: a west
column and a south strip, each 340 um wide, so that they meet in a 40 um
square outside the keep-out. The four cores stand north-east of the L in a 2 x
2 array, all R0, 40 um apart. A 40 um margin on the east side carries the east
cores' results down to the south strip, and a 20 um margin on the north side
holds the register pins' routes.

The script derives the outline from the size of the core's LEF, so it follows
the core:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 4,161.12 x 2,774.52 um (11.55 mm2), ratio 1.4998
   * - west arm, south arm
     - 340.80 um, 340.62 um
   * - cores (lower left, um)
     - ``u_core0`` 340.80, 340.62; ``u_core1`` 2,250.88, 340.62;
       ``u_core2`` 340.80, 1,567.54; ``u_core3`` 2,250.88, 1,567.54
   * - rows outside cores and keep-out
     - 2,336,635 um2
   * - top cell area at synthesis
     - 130,835 um2, 5.6% of the rows

The arms cannot be narrower because of the keep-out, and the 3:2 ratio fixes
the rest, so the top's rows are mostly empty. Rows, rails and Metal1 to
Metal5 are removed over the keep-out (placement blockage, shortened rows and
routing obstructions on Metal1 to Metal5 and their vias). Only TopMetal1 and
TopMetal2 cross it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, above the keep-out
     - ``s_axis_*``, ``dmd_clk``, ``dmd_rst_n``, ``clk``, ``rst_n``
   * - east, beside the south strip
     - ``m_axis_*``
   * - north, over the west column
     - ``s_axil_*``, ``irq``, ``axil_clk``, ``axil_rst_n``
   * - south, east of the keep-out
     - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``

Signals route on Metal2 to TopMetal1. The grid has Metal1 rails, TopMetal1
straps and TopMetal2 straps (both 2.2 um at 75.6 um pitch). TopMetal2 is the
top's supply pin layer, and it crosses each core and joins the core's
TopMetal1 straps by a macro grid with vias only.

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the outline is 4,161.12 x 2,774.52 um (11.55 mm2). It follows
from the core at 52% starting utilization, the channels and the top logic:

- height: south arm of at least 340 um, two cores of 1,186.92 um, one 40 um
  channel and a 20 um north margin, 2,773.84 um, rounded up to the row grid
- width: 1.5 times that height, rounded up to the site grid, which leaves a
  west arm of 340.80 um beside two cores of 1,870.08 um, one 40 um channel
  and a 40 um east margin for the east cores' results
- ratio 1.4998, within 0.5% of 3:2

The first outline, 4,195.20 x 2,797.20 um (11.73 mm2), came from the first
core outline in the same way.

The top logic (7,609 cells and 130,835 um2 at synthesis) would fill an L of
about 250,000 um2 of rows at 52%, so the arms could be far narrower. They are
set by the 300 um keep-out instead (R13), which leaves the top's rows about
6% used. The goal for the die is this outline, and it is checked in CI by the
floorplan check (aspect, arms and channels).

Channel tracks
~~~~~~~~~~~~~~

The cores' abstracts block Metal1 to TopMetal1 over their whole area, and
TopMetal2 carries only power, so every wire between cores runs in a channel.

.. list-table::
   :header-rows: 1

   * - channel
     - tracks (40 um)
     - wires needed
     - use
   * - vertical, between the south cores
     - Metal2 83, Metal4 83, TopMetal1 about 15
     - about 160
     - results and status of ``u_core0`` and ``u_core2`` (2 x 49), load bus,
       clock, reset and scan of ``u_core1`` (about 60)
   * - vertical, between the north cores
     - the same
     - about 110
     - results of ``u_core2`` (49), load bus and controls of ``u_core3``
       (about 60)
   * - horizontal, between the rows
     - Metal3 95, Metal5 95
     - about 60
     - load bus and controls from the west column to the vertical channel
   * - east margin
     - Metal2 83, Metal4 83, TopMetal1 about 15
     - about 100
     - results and status of ``u_core1`` and ``u_core3``

The lower half of the vertical channel needs about 160 of roughly 180 upright
tracks, before the channel's own buffers take their share of Metal2. It is
the most crowded place of the top and is checked first at global routing.

What was run
------------

Both levels were built with this floorplan from synthesis to GDS and signed
off in one ``make signoff`` (run 010). The new core outline was judged at
global route before it was routed in detail; the before-and-after table is in
the run record.
