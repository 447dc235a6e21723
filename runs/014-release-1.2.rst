014 Release 1.2: metal-only ECO at the top
===========================================

Release 1.2 sets ``REVISION`` to 0x0102 and adds ``STATUS.input_pending``
(bit 9) as a metal-only ECO of release 1.1's finished top. Release 1.1's RTL,
testbench, model and flow scripts are unchanged. The change is the patches
in ``eco/``, applied to a copy under ``build/eco/src/``, and the stage
``flow/metal_eco.tcl`` with the top's edits in ``flow/ldpc_top/metal_eco.tcl``.

One ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
``fcabb7b``, with ``build/`` a link to an empty folder, built release 1.1,
signed both levels off, ran the ECO stage on the finished top and signed the
ECO off (126 minutes on 15 cores):

::

    SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN ldpc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, record
    make signoff: OPEN

Every project step passed, those of release 1.1 and the new ones on the
ECO's folders. The core's and the 1.1 top's recorded figures came out equal
to run 012's in every digit, so their rows in ``runs/signoff.csv`` did not
change. ``ldpc_top_eco`` is open on one goal, a fault of the sign-off command
described below.

The change
----------

``input_pending`` is ``!read_flush && (!read_empty || beat_valid)`` in the
input FIFO, and enters bit 9 of the register file's read value under the
``STATUS`` address, like the other ``STATUS`` bits. In the 1.1 layout, the
FIFO's empty comparison (``_00908_``, the ``nand3`` over the pointer bits),
``read_flush`` inverted (``_00340_``) and ``beat_valid`` sit together at
x 230, y 1,565 um, and the register file's read mux around x 250 to 300,
y 2,600 to 2,670 um. The patch builds:

- at the FIFO, ``input_pending_n = o21ai(not_empty, beat_valid, !read_flush)``
- three ``buf_4`` on the 1.2 mm way north
- at the register file, the bit gated by the register file's reset
  (``nor2`` with ``net2656``, which is high in reset) and by the ``STATUS``
  decode (``nand2`` with ``_05254_``), then merged with the other bit 9 terms
  (``nand2`` with ``_05356_``, the inverted ``REVISION``/``PARITY_FAILS``
  term) into pin ``C1`` of the bit's ``a221oi``. Its old driver, an inverter
  of ``_05356_``, keeps its net with no load.

``REVISION`` bits 0 and 1 flip by moving their read mux pins to
``spare_revision_0`` (tie-low) and ``spare_revision_1`` (tie-high). The old
tie cells keep their nets with no load. Each 1.1 net that the edits use is
checked for its driver first, and sign-off's ``equiv`` proves the result
equal to the patched RTL's own synthesis, and ``rtl`` to the patched RTL.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - group
     - cell
     - kind
     - place (um)
   * - 17
     - ``spare_17_o21ai``, ``spare_17_buf``
     - ``sg13g2_o21ai_1``, ``sg13g2_buf_4``
     - 315.4, 1,487.4
   * - 19
     - ``spare_19_buf``
     - ``sg13g2_buf_4``
     - 309.1, 1,876.8
   * - 21
     - ``spare_21_buf``
     - ``sg13g2_buf_4``
     - 313.0, 2,288.8
   * - 23
     - ``spare_23_nor2_0``, ``spare_23_nand2_0``, ``spare_23_nand2_1``
     - ``sg13g2_nor2_1``, two ``sg13g2_nand2_1``
     - 314.9, 2,678.1
   * - revision
     - ``spare_revision_0``, ``spare_revision_1``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 296.6, 2,604.4 and 294.7, 2,604.4

Nine spare cells in all, of the top's 1,024. The places are those of the
group's ``buf_4`` and of the tie cells.

Nets rerouted
-------------

The stage destroyed the wires of the 23 nets that gained or lost a pin, and
the router's incremental session routed the 20 that still have a load:

- new: ``input_pending_n``, ``input_pending_n_1`` to ``_3``,
  ``status_input_pending``, ``status_input_pending_n``,
  ``read_value_9_other``, ``revision_bit_0``, ``revision_bit_1``
- with a new load: ``_00908_``, ``_00340_``, ``u_input_fifo.beat_valid``,
  ``_05254_``, ``net2656``, ``_05356_``
- tie nets that lost the inputs of the cells used: ``spare_17_high_0``,
  ``spare_17_high_1``, ``spare_19_high_1``, ``spare_21_high_1``,
  ``spare_23_low_0``
- left with their driver alone, with no wire: ``_05257_``, ``_05281_`` (the
  old tie nets of bits 0 and 1) and ``_05357_``

The detailed route took 1.1 s and ended with no violation, no antenna fault
and no open, so no bridge was needed. We compared run 014's start and final
DEF once, outside make: they differ only in the NETS entries of these 23
nets (and the net count, with nine new nets). Sign-off's ``frozen`` agrees: ``nets_rerouted`` = 23, with
base layers, ports, pins, outline and clock tree unchanged. Wire length grew
by 1,804 um (1,252,775 to 1,254,579 um).

.. image:: ldpc_top_eco_region.png
   :width: 200

The picture shows the west arm from the FIFO (bottom) to the register file
(top) with only the rerouted nets' wires drawn (``runs/ldpc_top_eco_region.png``,
``flow/eco_picture.tcl``). The whole routed top of 1.2 is
``runs/ldpc_top_eco_route.png``.

Slack
-----

Slack of the registers whose inputs changed, in the stage's own timer with
the router's extraction, slow corner, before and after the edits:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before (ns)
     - setup after (ns)
     - hold before / after (ns)
   * - ``s_axil_rdata[9]``
     - 2.969
     - 1.894
     - 0.242 / 0.242
   * - ``s_axil_rdata[0]``
     - 1.958
     - 1.957
     - 0.292 / 0.292
   * - ``s_axil_rdata[1]``
     - 1.549
     - 1.548
     - 0.283 / 0.283
   * - top, worst
     - 0.633
     - 0.633
     - 0.168 / 0.168

The new path runs from ``g_write_pointer_sync[0].stage2`` in ``clk`` through
the comparison, the ``o21ai``, three buffers and five gates at the register
file to ``s_axil_rdata[9]`` in ``axil_clk``. It takes 3.34 ns from the clock
pin, against one ``clk`` period less uncertainty, and the ``clk`` tree
reaches the FIFO 2.4 ns after the ``axil_clk`` tree reaches the register
file, which leaves 1.894 ns.

Sign-off, same run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldpc_top`` 1.1
     - ``ldpc_top_eco`` 1.2
   * - worst setup, slow (ns)
     - 0.596
     - 0.596
   * - worst hold (ns)
     - 0.148
     - 0.148
   * - power on the workload (mW)
     - 201.99
     - 201.98
   * - static IR drop
     - 0.117%
     - 0.117%
   * - mutants caught, all / control
     - 90% / 80%
     - 90% / 80%
   * - flat timing ``func`` slow setup / fast hold (ns)
     - 0.236 / 0.105
     - 0.236 / 0.105
   * - flat timing ``shift`` slow setup / fast hold (ns)
     - 4.739 / 0.105
     - 4.739 / 0.105

The worst paths of both levels are elsewhere, so neither moved. The
exception report of the ECO counts one more timed endpoint in ``shift`` and
in the flow's constraints than 1.1's (3,690 and 4,186), and one more under
an exception. We did not trace which.

Frozen and the open goal
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 2
     - 0, open
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 23
     - reported

The two added cells are ``spare_revision_0`` and ``spare_revision_1``.
Both stand in the start DEF at the same places, and ``base_layers`` passes,
but they had no connection there. An earlier trial that took the old tie
cells off their nets counted them as removed too (2 and 2), and an
``except`` entry for the spares does not change the figures (sign-off
reports it as matching no change). We take it as a fault of the command's
count, which seems to leave out a cell without connections, and list it in
``signoff/pending`` with a ``tool:`` reason. ``make eco-cells-unchanged``
stands in. It compares the start and final DEF components by name, cell and
place, and found 186,644 cells with none added, removed, resized or moved.
``make eco-cells-unchanged-broken`` moves one cell in a copy and sees the
count fail.

The ``[[fault]]`` of the configuration moves ``u_register_file.clear_counts``
by two sites in the final DEF, and ``frozen`` fails on it (``faults``
passed). In a trial with the flow folder passed as ``build/flow2``, the
fault's command moved a cell in another folder and ``faults`` failed, since
its path names ``build/flow``.

Core unchanged
--------------

``make eco-core-unchanged`` compares the ``ldpc_core`` cell of the ECO's GDS
with that of 1.1's, shape by shape down the hierarchy, and the core's GDS,
LEF and three Liberty views with the checksums taken when the ECO began:
equal, and 5 views unchanged. ``make eco-core-unchanged-broken`` gives it a
list with one checksum altered and sees it fail.

What else ran, and what did not
-------------------------------

- Scan shift through all 18 chains of the ECO's final netlist with the
  core's, 0 bits wrong.
- The patched bench passes on the patched RTL and both netlists (``bench``,
  ``gatesim``), and fails on the 1.1 RTL in five runs. Of eleven faults
  injected by hand into the new bit, ten fail the bench. Dropping
  ``!read_empty ||`` survives, since it only delays the bit by one ``clk``
  cycle, which the interface does not bound (``doc/testbench.rst``).
- Sign-off's routing check of the top runs each of its two tiles for 19 to
  22 minutes against a 30-minute time-out. A trial run of the ECO's
  configuration beside another whole run timed out on the second tile.
- No ECO round on timing was needed, and none ran.
- Run 014 used ``--record``. The plain run that repeats it is run 015
  (``015-release-check-1.2.rst``).
