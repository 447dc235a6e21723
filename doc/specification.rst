Hemstitch-LDPC specification
============================

Hemstitch-LDPC decodes the AR4JA codes with k = 1,024 at rates 1/2, 2/3 and
4/5 of the CCSDS TM Synchronization and Channel Coding Blue Book. It is one
top level, ``ldpc_top``, holding the input, dispatch, output and register
logic, and four copies of one hardened partition, ``ldpc_core``. Each core
decodes one frame at a time from its own five two-port 512x32 SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), 20 in all. The design is closed on IHP
SG13G2 at 118 MHz.

The ports and registers are in ``interface.rst``, the arithmetic in
``decoding.rst``, the core's schedule in ``core_control.rst``, the datapath
units in ``core_units.rst``, the top's units in ``top_units.rst`` and the
floorplan in ``floorplan.rst``. Review findings and their cover are in
``design_review.rst``.

Decoding
--------

The decoder runs a turbo-style schedule. One iteration is a variable sweep
over every stored edge, then a check sweep. The check sweep decodes block rows
2 and 3 with offset min-sum check units, and block row 1, the accumulator, with
a windowed forward-backward recursion whose boundary metrics carry over to the
next iteration. Messages are 5 bits and channel values 4 bits. Every stored
variable has a decision bit, formed in the variable sweep and kept in a
decision store, which also holds the decoded result until it has been sent.
Decoding stops after the frame's maximum iteration count or, with early stop
on, after the first iteration whose parity check is clean over all three rows.

The reference model in ``model/`` is the definition of the arithmetic and of
the order of updates. The RTL must equal it at the frame level: decoded bits,
iteration count and parity status.

Lanes and memories
------------------

A core has 12 lanes in two lane groups of six. Six 5-bit messages fill 30 bits
of a 32-bit word. Each Z x Z sub-block of a permutation block is stored as
W = ceil(Z/12) words in variable order, so lane l of word w holds element
12w + l.

.. list-table::
   :header-rows: 1

   * - rate
     - M
     - Z
     - W
     - stored blocks
     - edge words a sweep
   * - 1/2
     - 512
     - 128
     - 11
     - 14
     - 616
   * - 2/3
     - 256
     - 64
     - 6
     - 22
     - 528
   * - 4/5
     - 128
     - 32
     - 3
     - 38
     - 456

The v3 edges are not stored, since v3 has degree 1 and its message is formed
by the accumulator from its channel value. Each lane group has two macros, one
for even and one for odd word addresses, so any two adjacent words of a block
are read in one cycle through both ports A and written through both ports B
with bit masks. The fifth macro holds the channel values of two frames, eight
4-bit values a word, half 0 in words 0 to 255 and half 1 in words 256 to 511.
The bank map (``bank_map.rst``) gives each block's addresses and the region of
the accumulator's boundary metrics, which lies above the last edge word.

We keep 12 lanes because ten lanes already need 14 x 4 x 13 = 728 words a
sweep at rate 1/2, and two sweeps of that exceed the 1,400-cycle bound.

Rotation
~~~~~~~~

A group of 12 checks under a shift s reads variables (12g + s + l) mod Z,
which lie in two adjacent words of the block. The read funnel takes the two
words as 24 lanes and selects 12 of them by a select that the sequencer gives
for each group. When a group's variables cross the end of the sub-block, the
group is read in two cycles, one for each side of the wrap, each with its own
select (s mod 12 before the wrap and (s - Z) mod 12 after it) and a lane mask,
and written back in two masked cycles. A single read would fail there for two
reasons: the last word of a sub-block is only partly full (8 of 12 lanes at
Z = 128), and when W is odd its last word and its first word lie in the same
macro. The write funnel is the inverse rotation with the same select and mask.

Edge loop
~~~~~~~~~

Every word passes the same eight stages from the read address to the write.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - address registers of both macros of a lane group
   * - 2
     - SRAM read, data captured in a register at each macro's pins
   * - 3
     - bank order swap and first half of the read funnel
   * - 4
     - second half of the read funnel, into the node unit
   * - 5
     - node update
   * - 6
     - write funnel
   * - 7
     - write registers at each macro's pins, with enable, address and mask
   * - 8
     - SRAM write

A node unit gathers its node's inputs, one block a cycle, before it can emit,
so the first edge of a node is written d - 1 cycles after its own eight stages.
That wait overlaps the next group's gathering and is not a stall. The
requirement's eight-cycle loop is read as eight stages a word. Assertions in
the core watch every lane's read-to-write distance against the bound of its
sweep whenever a testbench runs (``core_control.rst``).

Read timing is the tightest path in a core. At the slow corner the SRAM's
clock-to-output is 6.56 to 6.72 ns, about 7.05 ns with the 5% derate, against
8.474 - 0.255 = 8.22 ns of period after uncertainty. About 1.1 ns is left for
the wire and the capture register's setup, so the capture register is placed
in the pin channel within about 100 um of its data pin, with no logic in
between. The SRAM inputs have negative setup but up to 1.03 ns of hold at the
slow corner and 0.40 ns at the fast one, so hold repair adds about one delay
cell on each of the roughly 400 SRAM inputs of a core, in the pin channels.

Core units
----------

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - planned cells
   * - sequencer
     - rate tables, sweep and window order, addresses, selects and masks,
       iteration count, early stop
     - 1,500
   * - edge banks
     - four macros, capture and write registers, bank order, test-mode
       gating of the enables, hold delay cells
     - 2,300
   * - read and write funnels
     - 24-to-12 rotations of 5-bit lanes and of decision bits
     - 3,300
   * - variable unit
     - 12 lanes, serial sum of up to six inputs and the channel value,
       extrinsic outputs, decisions
     - 3,500
   * - check unit
     - 12 lanes, serial min1, min2, index and sign, offset, parity
     - 3,500
   * - accumulator
     - 12 strands, forward and backward metrics, window buffer, v3
       decisions, row-1 parity
     - 2,000
   * - channel bank and load port
     - double buffer, per-frame settings, bad-frame release
     - 900
   * - decision store, parity count and result port
     - 2,112 decision bits with clock-gated words, unsatisfied-check count,
       result port
     - 4,000
   * - total
     -
     - 21,000

The requirements estimate 18,000 cells a core, and the decision store and the
hold delay cells, which the review added, brought the plan to 21,000. The
first synthesis gave 45,615 cells. After enabled register groups moved behind
clock gates (a load-enabled flop costs three cells in this library) and the
accumulator shared one adder between its two recursions, the frozen RTL gives
30,321 cells (runs/009), which is now the planned size of a core. The top's
own logic comes to 7,602 cells against the 11,000 planned.

A core holds a frame's result in its decision store until the last result
beat has been accepted, and only then starts the first variable sweep of its
next frame. Without that wait, a core that finished early would overwrite a
result that in-order output still holds back. A core decodes its waiting
frames in the order in which they ended, which is tag order, so in-order
output can't deadlock.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - planned cells
   * - soft-symbol input FIFO, dual clock, Gray pointers
     - ``dmd_clk`` to ``clk``
     - 2,500
   * - frame assembler (rate decode, length check, good or bad end, drop
       count)
     - ``clk``
     - 1,200
   * - dispatcher (loads a core with a free channel half, gives tags at a
       good end)
     - ``clk``
     - 1,000
   * - in-order output arbiter
     - ``clk``
     - 1,800
   * - AXI4-Lite register file
     - ``axil_clk``
     - 2,000
   * - event counters and sticky status
     - ``clk``
     - 1,500
   * - reset synchronizers, test-mode control
     - all
     - 1,000
   * - total
     -
     - 11,000

The settings that shape decoding travel with each frame on ``load_*`` and are
held per channel half, so a register write or a register-file reset acts from
the next dispatched frame. Events raised in ``clk`` are counted in ``clk``,
because a one-cycle pulse can fall between two ``axil_clk`` edges.

``REVISION`` at 0x2C reads the release number as a major and a minor byte
(0x0103 for release 1.3). Each of its 16 bits comes from a tie cell of its
own, kept through synthesis, with a spare tie cell of the other value placed
beside it near the register file's read path. A later release can then
change the number with a metal-only change that moves one connection for
each bit that flips.

``STATUS`` bit 9, ``input_pending``, is 1 while a beat waits on the input
FIFO's read side and the FIFO is not flushing (``doc/interface.rst``). It is
formed at the FIFO's read side from the empty comparison, the beat register's
valid flag and ``read_flush``, and enters bit 9 of the read value under the
``STATUS`` address decode, like the other ``STATUS`` bits. Release 1.2 added
the bit and ``REVISION`` 0x0102 as a metal-only change of the release 1.1
top, and release 1.3, whose reset order is given below, lays the top out
again from the RTL that holds them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - setup uncertainty (ns)
     - relation
   * - ``clk``
     - 118 MHz
     - 8.474
     - 0.255
     - core clock
   * - ``axil_clk``
     - 59 MHz
     - 16.948
     - 0.509
     - ``clk`` divided by 2, rising edges aligned, generated clock on its
       port
   * - ``dmd_clk``
     - 72 MHz
     - 13.888
     - 0.417
     - asynchronous to both

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns. Timing
is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner. The core partition has ``clk`` only.

Every flip-flop that holds control state has a synchronous reset. Each reset
port passes a two-stage synchronizer. ``axil_rst_n`` and ``dmd_rst_n`` are
synchronized in their own domains. ``rst_n`` is synchronized into ``dmd_clk``,
where it lowers ``s_axis_tready``, and the ``clk`` domain takes its reset
from that copy through a second synchronizer, so no soft-symbol beat is
accepted while the decoder is in reset. The reset timing and what a reset of
one domain does to the others are given in the interface specification,
section "Reset of one domain".

In the ``shift`` mode every clock runs at 25 MHz (40 ns, setup uncertainty
1.2 ns), ``scan_en`` and ``test_mode`` are 1, clock gates are held open, the
reset synchronizers are bypassed so that the reset ports control the resets,
and the SRAMs are disabled. Each chain has one clock, chains are balanced
within each clock, and no chain ends on a synchronizer's first stage. The core
has four chains, the top four of its own and the cores' sixteen.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay (ns)
     - left inside (ns)
   * - soft symbols in
     - ``dmd_clk``
     - 5.6
     - 13.888 - 0.417 - 5.6 = 7.87
   * - decoded output
     - ``clk``
     - 4.2
     - 8.474 - 0.255 - 4.2 = 4.02
   * - AXI4-Lite and ``irq``
     - ``axil_clk``
     - 9.3
     - 16.948 - 0.509 - 9.3 = 7.14

The decoded-output budget leaves 4.02 ns, so ``m_axis_tvalid``, ``tdata``,
``tuser`` and ``tlast`` come from registers at the east pins, and
``m_axis_tready`` reaches only the arbiter's handshake. The core's own port
budgets are derived in ``floorplan.rst``.

Power and layers
----------------

Core signals route on Metal1 to Metal5, and the core grid uses Metal5 and
TopMetal1, with Metal5 stripes crossing the SRAMs' Metal4 supply pins. The top
routes signals up to TopMetal1 and feeds power on TopMetal2 into each core's
TopMetal1 supply pins. The 3% static drop per rail is split as 1.5% inside a
core, measured from its pins, and 1.5% at the top.

Verification
------------

The self-checking top-level testbench (``tb/``, plan in ``testbench.rst``)
compares every output beat with the model's vectors in ``tests/cases/``. The
sustained run prints ``FIGURE iteration_cycles`` and ``FIGURE
frame_interval_cycles``, bounded at 1,400 and 3,500. The bank map is checked
by a script against every edge address that the model gives at every rate.
