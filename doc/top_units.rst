Top units
=========

The top level joins three clock domains. Soft symbols arrive in ``dmd_clk``,
the decoder and both streams inside it run in ``clk``, and the register file
runs in ``axil_clk``, which is ``clk`` divided by 2 with aligned rising edges.
Apart from the four cores, the top holds the units below. Every flip-flop that
holds control state has a synchronous reset, and only ``ldpc_sync_cell``
synchronizes a signal into another domain.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - clock
   * - reset synchronizers
     - ``ldpc_reset_sync``
     - ``u_core_reset_sync``, ``u_register_reset_sync``,
       ``u_input_reset_sync``, ``u_core_input_reset_sync``
     - ``clk``, ``axil_clk``, ``dmd_clk``, ``dmd_clk``
   * - soft-symbol input FIFO
     - ``ldpc_input_fifo``
     - ``u_input_fifo``
     - write side ``dmd_clk``, read side ``clk``
   * - frame assembler
     - ``ldpc_frame_assembler``
     - ``u_frame_assembler``
     - ``clk``
   * - dispatcher
     - ``ldpc_dispatcher``
     - ``u_dispatcher``
     - ``clk``
   * - output arbiter
     - ``ldpc_output_arbiter``
     - ``u_output_arbiter``
     - ``clk``
   * - register file
     - ``ldpc_register_file``
     - ``u_register_file``
     - ``axil_clk``
   * - event counters and sticky status
     - ``ldpc_event_counters``
     - ``u_event_counters``
     - ``clk``

Beats flow from the FIFO to the assembler, which checks each frame and
passes data beats and an end marker to the dispatcher. The dispatcher loads
each frame into one core over the shared ``load_*`` bus. The arbiter takes
results back in tag order and drives ``m_axis_*``.

Input FIFO
----------

The FIFO is 36 bits wide (``tlast``, ``tuser`` and ``tdata``) and 32 entries
deep. Storage is a register array written in ``dmd_clk`` and read through a
32-to-1 multiplexer into the output register in ``clk``. Both pointers are 6
bits, binary for addressing and Gray-coded for crossing. Each Gray bit passes
its own ``ldpc_sync_cell``. ``s_axis_tready`` is a register, computed one
cycle ahead from the next write pointer and the synchronized read pointer,
ANDed with the write side's two synchronized resets. These are the FIFO's own
``dmd_rst_n`` and ``core_rst_n_at_write``, which is ``rst_n`` synchronized
into ``dmd_clk`` (``core_rst_n_at_input`` at the top, the output of
``u_core_input_reset_sync``, whose test-mode multiplexer passes the second
flop in operation). Either reset therefore lowers ``s_axis_tready`` at the edge
at which it falls, without waiting a cycle for the register.

The depth follows from the pointer round trip. A beat written in ``dmd_clk``
is seen by the read side after up to three ``clk`` edges, and the freed entry
is seen by the write side after up to three ``dmd_clk`` edges, about 8
``dmd_clk`` cycles in all at the rated clocks. Eight entries would therefore
keep the input at full rate against a read side that never pauses. We use 32,
so that the input keeps taking beats through a read-side pause of about 24
``dmd_clk`` cycles, such as an end marker, a start beat that waits on
``load_ready``, or a core that has not yet lowered ``status_free``. A pause
longer than that only lowers ``s_axis_tready``, and nothing is lost.

Emptying on a reset
~~~~~~~~~~~~~~~~~~~

A pointer that jumps back to zero changes several Gray bits at once, and the
other side could sample a mixture of old and new bits as a valid pointer.
Neither side therefore clears its pointer until the other side is known to
ignore it. The write side runs a four-state handshake with the read side.

.. list-table::
   :header-rows: 1

   * - write state
     - ``write_request``
     - action
     - leaves for
   * - ``WRITE_RUN``
     - 0
     - normal writes
     - ``WRITE_REQUEST`` when the read side asks for a flush or
       ``core_rst_n_at_write`` is low
   * - ``WRITE_REQUEST``
     - 1
     - writes stopped, pointer held
     - ``WRITE_CLEAR`` once the read side is seen flushing
   * - ``WRITE_CLEAR``
     - 1
     - write pointer cleared
     - ``WRITE_RELEASE`` after four cycles, once no flush is asked for and
       ``core_rst_n_at_write`` is high
   * - ``WRITE_RELEASE``
     - 0
     - waits for the read side to leave its flush
     - ``WRITE_RUN``, or ``WRITE_REQUEST`` if a flush is asked for again or
       ``core_rst_n_at_write`` is low

``dmd_rst_n`` puts the write side into ``WRITE_REQUEST``, and so does
``rst_n`` through ``core_rst_n_at_write``, which falls before the ``clk``
domain enters reset and so before ``read_pending`` is set. While it is low it
holds the write side, and after it rises the write side waits in
``WRITE_CLEAR`` for ``read_pending``, which the ``clk`` reset sets and which
clears only after that reset has ended. On the read side, ``read_flush`` is
high while ``write_request`` is seen or while ``read_pending`` is set.
``rst_n`` sets ``read_pending``, which stays set until the write side is seen
requesting, so a reset of ``clk`` always gets a
full handshake of its own. While ``read_flush`` is high the read pointer and
output register are held clear, and the synchronized write pointer is
ignored. The write pointer stays at zero for three ``dmd_clk`` cycles before
``write_request`` falls, which gives the cleared Gray bits time to settle on
the read side before it trusts them again. ``s_axis_tready`` is low in every
state but ``WRITE_RUN``.

The frame assembler sees ``flush`` and drops the frame that it has open,
which is how a ``dmd_rst_n`` reset drops and counts the open frame while
decoding goes on.

Frame assembler
---------------

The assembler reads one beat a cycle and tracks four states: idle, in a
frame, closing (an end marker to send) and discarding up to the next
``tlast``. It counts beats against 256, 192 or 160 by the rate code of the
first beat and applies the malformed-frame rules of the interface
specification. A frame start inside a frame first closes the open frame as
bad and then takes the same beat again from the idle state. Frames with rate
code 3 never reach a core and are counted at their first beat.

Its output is a register that holds one transfer for the dispatcher: a start
beat with its rate, a data beat, or an end marker that is good or bad. Every
bad end marker and every rate-3 start gives one ``frame_dropped`` pulse.
``frame_open`` (``STATUS`` bit 8) is high from a frame's first beat until its
end marker has been passed on.

Dispatcher
----------

The dispatcher takes transfers through a skid register, so its ready to the
assembler comes straight from a flip-flop. A start beat goes to the first
core with ``status_free`` high, searched round robin from the core after the
one last chosen. If no core is free the start beat waits, and the input
fills behind it. Data beats and the end marker follow to the same core.
``load_valid`` has one bit per core and every other ``load_*`` signal is
shared by the four cores.

The frame's settings (``MAX_ITER``, ``OFFSET`` and ``CTRL.early_stop``) are
captured from the register file when the start beat enters the load
register, with a ``MAX_ITER`` of 0 sent as 1. The 4-bit tag counter is given
to each good end marker and advances there, so tags follow the order in
which good frames end. With at most three frames held by each core, twelve
tags are in use at once, below the sixteen that the counter can tell apart.

Output arbiter
--------------

The arbiter holds ``expected_tag``, the tag of the next frame to send. When
no core is granted, it grants the core whose ``result_valid`` is high with
that tag, and the grant holds for 32 beats until ``result_last`` is taken.
One idle cycle separates two frames while the next grant is made.

Beats pass an output stage of two entries. The head entry's registers drive
``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
and sit by the east pins. The skid entry takes a beat that arrives while the
head waits, and moves into the head when the head is sent. ``result_ready``
of each core is a register, set for the next cycle when that core is granted
and at least one entry will be free then, so a beat offered while it is high
always has a place. ``m_axis_tready`` reaches only registers of the stage
(the entries' load enables and valid bits, ``result_ready`` and the event
pulses), a few gates from the pin, and no core port.

- With ``m_axis_tready`` held high the head is sent and refilled in the same
  cycle, the skid entry stays empty, and one beat leaves every cycle.
- When ``m_axis_tready`` falls, the beat already promised goes to the skid
  entry and ``result_ready`` falls at the next edge. The waiting head keeps
  its contents until it is sent.
- When ``m_axis_tready`` rises again, the skid entry moves into the head as
  the head is sent, and ``result_ready`` rises at the next edge.

Frame done and parity failure are registered pulses on the sent last beat.

Register file and event counters
--------------------------------

The register file takes a write address and write data in separate holding
registers, so either may arrive first, and writes in the next cycle. Every
valid output is a flip-flop. Each ready is a flip-flop ANDed with the
synchronized ``axil_rst_n``, so that it falls at the edge at which that reset
falls. A read captures its value in the cycle in which ``s_axil_arvalid`` is
taken, so a write taken in the same cycle is not yet seen.

The counters and ``IRQ_STATUS`` are kept in ``clk`` by
``ldpc_event_counters``, because a one-cycle event in ``clk`` can fall
between two ``axil_clk`` edges. A write of ``IRQ_STATUS`` or ``COUNT_CLEAR``
sets request fields (the bits to clear and the counter clear) and flips
``clear_toggle`` in ``axil_clk``. In ``clk``, ``clear_seen`` follows the
toggle one cycle behind, and the clear acts in the one cycle in which the two
differ. That is exactly once for each write, on either phase of ``clk``. An
event in the same cycle as its clear wins, so a sticky bit stays set and a
counter restarts at 1. An ``axil_clk`` reset can flip the toggle, but it
zeroes the request fields at the same edge, so that strobe clears nothing.

``irq`` is a register in ``axil_clk`` that samples ``IRQ_STATUS AND
IRQ_ENABLE``.

Revision tie cells
~~~~~~~~~~~~~~~~~~

``REVISION`` has no register. Each of its bits 15 to 0 is the output of a
separate tie cell, ``ldpc_tie_cell``, which wraps the kit's ``sg13g2_tiehi``
or ``sg13g2_tielo`` according to the bit's value. The
instance of bit i is ``u_register_file.g_revision_bit[i].u_tie``, and the
two numbers are set in one place, ``REVISION_MAJOR`` and ``REVISION_MINOR``
in ``ldpc_register_file``.

- Synthesis keeps all 16 cells under their names, and each drives one input,
  a gate of the read multiplexer in front of ``s_axil_rdata``. In the
  synthesized netlist they are
  ``u_register_file.g_revision_bit[i].u_tie.g_tie.u_cell``.
- The layout places a spare tie cell of the other value beside each one. A
  metal-only change flips bit i by moving that one input from its tie cell
  to the spare.

Resets
------

Each reset port passes ``ldpc_reset_sync``, a two-stage ``ldpc_sync_cell``
that samples the port as data. ``axil_rst_n`` and ``dmd_rst_n`` are
synchronized in their own domains. ``rst_n`` enters ``dmd_clk`` first
(``u_core_input_reset_sync``), where it lowers ``s_axis_tready`` at once, and
only that copy feeds the ``clk`` synchronizer (``u_core_reset_sync``). The
``clk`` domain therefore enters reset at the second ``clk`` edge after the
``dmd_clk`` edge at which ``s_axis_tready`` fell, whatever the phase of
``rst_n`` against either clock.

With ``test_mode`` high, each port drives its resets directly. The bypass is
the kit's ``sg13g2_mux2_1``, instantiated in ``ldpc_reset_sync`` so that
synthesis keeps it apart from the gates around it, and case analysis on
``test_mode`` then cuts the raw port from every register in ``func``. It
selects a bypass input of its own, which is the port in every instance, so
the ``clk`` copy of ``rst_n`` bypasses to ``rst_n`` and not to the
``dmd_clk`` copy. The table shows how a reset of one domain reaches the
others.

.. list-table::
   :header-rows: 1

   * - reset
     - its own domain
     - reaches the others through
   * - ``rst_n``
     - cores, FIFO read side, assembler, dispatcher, arbiter, counters
     - ``u_core_input_reset_sync`` in ``dmd_clk``, which lowers
       ``s_axis_tready``, stops the write side and feeds
       ``u_core_reset_sync``, and ``read_pending``, which asks the write side
       for a full flush handshake. The register file does not see it, and
       reads of the counters return their reset values.
   * - ``dmd_rst_n``
     - FIFO write side and its synchronizers
     - ``write_request`` to ``clk``, which flushes the read side, and
       ``flush`` to the assembler, which drops and counts the open frame
   * - ``axil_rst_n``
     - register file
     - the settings, ``CTRL.enable`` and the clear request fields, which
       return to their reset values and are read in ``clk`` and ``dmd_clk``
       as usual

Clock crossings
---------------

``clk`` and ``axil_clk`` are a synchronous pair, so signals between them are
plain synchronous data with one ``clk`` period, and no synchronizer is used.
A register in ``clk`` can change at the ``clk`` edge between two
``axil_clk`` edges, and a register in ``axil_clk`` is held for two ``clk``
cycles. Both cases are safe because no ``clk`` event is taken in
``axil_clk`` and every request from ``axil_clk`` is a toggle or a level.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``write_gray[5:0]``
     - ``dmd_clk``
     - ``clk``
     - Gray code, one ``ldpc_sync_cell`` per bit (``g_write_pointer_sync``)
   * - ``write_request``
     - ``dmd_clk``
     - ``clk``
     - level, ``u_request_sync``
   * - ``storage`` to ``beat_*``
     - ``dmd_clk``
     - ``clk``
     - data held stable by the pointers. An entry is read only after its
       write pointer has passed two synchronizer stages
   * - ``read_gray[5:0]``
     - ``clk``
     - ``dmd_clk``
     - Gray code, one ``ldpc_sync_cell`` per bit (``g_read_pointer_sync``)
   * - ``read_flush``
     - ``clk``
     - ``dmd_clk``
     - level, ``u_flush_sync``
   * - ``read_pending``
     - ``clk``
     - ``dmd_clk``
     - level, ``u_pending_sync``
   * - ``enable`` (``CTRL.enable``)
     - ``axil_clk``
     - ``dmd_clk``
     - level, ``u_enable_sync``
   * - ``early_stop``, ``max_iter``, ``offset``
     - ``axil_clk``
     - ``clk``
     - synchronous data, sampled with a frame's start beat
   * - ``clear_toggle``, ``clear_irq_mask``, ``clear_counts``
     - ``axil_clk``
     - ``clk``
     - synchronous data, toggle with request fields
   * - ``frames_done``, ``frames_dropped``, ``parity_fails``, ``irq_status``
     - ``clk``
     - ``axil_clk``
     - synchronous data, read into ``s_axil_rdata`` and ``irq``
   * - ``status_busy[3:0]``, ``frame_open``
     - ``clk``
     - ``axil_clk``
     - synchronous data, read as ``STATUS``
   * - ``axil_rst_n``, ``dmd_rst_n``
     - port
     - own domain
     - ``ldpc_reset_sync``
   * - ``rst_n``
     - port
     - ``dmd_clk``
     - ``ldpc_reset_sync`` (``u_core_input_reset_sync``)
   * - ``core_rst_n_at_input``
     - ``dmd_clk``
     - ``clk``
     - ``ldpc_reset_sync`` (``u_core_reset_sync``)

The paths between ``dmd_clk`` and ``clk``, including the storage read, need
a maximum delay of one ``clk`` period in the constraints, so that the bits
of a Gray pointer arrive within one cycle of each other.

Unit tests
----------

``make units`` runs three benches of the top's crossings after the datapath
benches, through ``tests/unit/run.sh``, and CI runs it on every landing. A
simulator failure or a missing pass line fails the target, and ``SEED``
sets the simulator's seed (1 by default). The three runs take about a second
together.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - RTL under test
   * - ``top_input_fifo``
     - ``tests/unit/top_input_fifo_tb.sv``
     - ``ldpc_input_fifo``, ``ldpc_reset_sync``, ``ldpc_sync_cell``
   * - ``top_input_fifo_jitter``
     - ``tests/unit/top_input_fifo_tb.sv``
     - the same, with ``tests/unit/jitter/ldpc_sync_cell.sv`` in place of
       ``ldpc_sync_cell``
   * - ``top_register_file``
     - ``tests/unit/top_register_file_tb.sv``
     - ``ldpc_register_file``, ``ldpc_event_counters``, ``ldpc_reset_sync``,
       ``ldpc_sync_cell``, ``ldpc_tie_cell`` with the kit's tie cells

Input FIFO
~~~~~~~~~~

The bench builds the top's resets around the FIFO. ``dmd_rst_n`` and
``rst_n`` each pass an ``ldpc_reset_sync`` into ``dmd_clk``, and the read
side is reset by the ``dmd_clk`` copy of ``rst_n`` passed through a second
``ldpc_reset_sync`` into ``clk``. Numbered beats stream through the FIFO,
first with ``dmd_clk`` at 72 MHz and then at 200 MHz against ``clk`` at
118 MHz, with random back-pressure on both sides and 1,500 resets of
``dmd_rst_n``, ``rst_n`` or both in mid-traffic. Every reset port is
asserted and released at a random phase of its clock.

- After each flush the first beat read must be the first beat written after
  the flush ended, and every other beat must follow its predecessor.
- At every ``dmd_clk`` edge ``s_axis_tready`` must be low once the
  synchronized ``dmd_rst_n`` or the ``dmd_clk`` copy of ``rst_n`` has fallen,
  while the read side is in reset, and from the third edge after either port
  falls. It must also be low more than three cycles after ``enable`` falls.
- ``s_axis_tready`` must rise again within 200 ``dmd_clk`` cycles of each
  release. The bench prints the longest time from the release of
  ``dmd_rst_n``, of ``rst_n`` and of both to ``s_axis_tready`` high, for each
  ``dmd_clk`` speed, with ``CTRL.enable`` high and the FIFO empty. It does not
  hold that time to a bound.

A plain two-flop simulation cannot show bits that arrive out of step, so the
second run replaces the synchronizer with a model that captures a bit that
changed within 1.5 ns before the edge as old or new at random. The bits of
one Gray pointer can then arrive a cycle apart, and a reset synchronizer can
act at the third edge, so in that run the ready checks that count edges from
a port allow one edge more. The model delays a bit by one cycle at most. Because each side moves its pointer
one step a cycle and compares pointers only for equality, neither run can
tell a binary pointer crossing from a Gray one.

At the rated clocks we measured these release times over 20 seeds, in
``dmd_clk`` edges from the release to the edge after which
``s_axis_tready`` is high.

.. list-table::
   :header-rows: 1

   * - release of
     - plain synchronizer
     - late capture
   * - ``dmd_rst_n``
     - 13
     - 15
   * - ``rst_n``
     - 12
     - 14
   * - both
     - 13
     - 15

Register file
~~~~~~~~~~~~~

The bench runs the register file with the event counters behind it, and
``axil_rst_n`` passes an ``ldpc_reset_sync`` as in the top. ``rst_n`` drives
the counters directly.

- Every register is read after reset. Each writable field is written with
  the address first, the data first and both together, read-only and
  undefined addresses must ignore writes, and a read and a write of one
  address taken together must return the old value.
- ``REVISION`` must read 0x0103 after reset, after writes of all ones and all
  zeros, and after the register reset. ``STATUS`` is read with each of
  ``core_busy``, ``frame_open`` (bit 8) and ``input_pending`` (bit 9) set and
  clear.
- Events are pulsed on back-to-back ``clk`` cycles and at 0 to 9 ``clk``
  cycles around each ``IRQ_STATUS`` and ``COUNT_CLEAR`` write, on both
  phases, including the cycle of the clear.
- At every ``axil_clk`` edge ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` must be low from the second edge after ``axil_rst_n``
  falls, and ``s_axil_bvalid`` and ``s_axil_rvalid`` from the third. The three
  readies must be high three cycles after the release.
- 64 register resets at random phases are applied in full-rate traffic, in
  which a write and a read of ``MAX_ITER`` are always offered and
  ``s_axil_bready`` and ``s_axil_rready`` are random. The first read after
  each reset is taken with the first write, in the first cycle in which the
  readies are high, and must return the reset value. Every later read must
  return the written value.
- A ``clk`` reset closes the run. It must clear the counters and
  ``IRQ_STATUS`` and keep the registers.
