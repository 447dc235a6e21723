Interface
=========

``ldpc_top`` takes soft symbols on an AXI4-Stream input in ``dmd_clk``,
decodes them in four ``ldpc_core`` partitions in ``clk``, returns decoded
frames in order on an AXI4-Stream output in ``clk`` and is configured through
an AXI4-Lite register file in ``axil_clk``. Every port is sampled and driven
on the rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 118 MHz
   * - ``axil_clk``
     - in
     - register clock, 59 MHz, ``clk`` divided by 2 with aligned rising edges
   * - ``dmd_clk``
     - in
     - demodulator clock, 72 MHz, asynchronous to both
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low
   * - ``axil_rst_n``
     - in
     - reset of the ``axil_clk`` domain, active low
   * - ``dmd_rst_n``
     - in
     - reset of the ``dmd_clk`` domain, active low

Each reset may be asserted and released at any time while the clocks that it
needs run (below), asynchronously to its clock, and passes a two-stage synchronizer that samples it as data.
``axil_rst_n`` and ``dmd_rst_n`` are synchronized in their own domains.
``rst_n`` is synchronized into ``dmd_clk``, and the ``clk`` domain takes its
reset from that copy through a second synchronizer, so that ``s_axis_tready``
has fallen before the ``clk`` domain enters reset. The edges at which each
reset acts are given in "Reset timing".

Each clock must run while its own reset is asserted and for three cycles
after the release. ``rst_n`` reaches ``clk`` only through ``dmd_clk``, so
both ``clk`` and ``dmd_clk`` must run while ``rst_n`` is asserted and for
three cycles of each after its release. While ``dmd_clk`` is stopped,
``rst_n`` has no effect. A reset must be held for at least four cycles of its
own clock, and ``rst_n`` also for at least two ``dmd_clk`` cycles (four
``clk`` cycles are enough at the rated clocks). ``dmd_clk`` may stop and
restart between beats while no reset is asserted.

Soft-symbol input
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``s_axis_tdata``
     - 32
     - eight soft values, value i in bits 4i+3 to 4i
   * - ``s_axis_tuser``
     - 3
     - bit 0 frame start, bits 2 and 1 rate code
   * - ``s_axis_tlast``
     - 1
     - last beat of a frame
   * - ``s_axis_tvalid``
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - beat accepted when both are high

A soft value is a 4-bit two's complement number from -8 to +7, and a positive
value favours bit 0. Value i of beat n of a frame is codeword bit 8n + i in the
order of the CCSDS TM Synchronization and Channel Coding Blue Book (section on
LDPC codes). Punctured bits are not sent.

.. list-table::
   :header-rows: 1

   * - rate code
     - rate
     - beats a frame
   * - 0
     - 1/2
     - 256
   * - 1
     - 2/3
     - 192
   * - 2
     - 4/5
     - 160
   * - 3
     - none
     - the frame is discarded

A frame begins with a beat whose ``tuser[0]`` is 1. The rate code is read from
that beat, and ``tuser`` is ignored on the other beats. A good frame has
exactly the beat count of its rate, with ``tlast`` on the last beat only.
Every other frame is dropped, counted in ``FRAMES_DROPPED`` and never
decoded:

- ``tlast`` before the last beat: the frame ends at that beat.
- no ``tlast`` on the last beat: the frame ends there, and later beats are
  discarded up to and including the next beat with ``tlast``, unless a beat
  with ``tuser[0]`` comes first.
- a beat with ``tuser[0]`` inside a frame: the open frame is dropped, and the
  new frame starts with that beat.
- rate code 3: the frame's beats are discarded up to and including the next
  beat with ``tlast``, unless a beat with ``tuser[0]`` comes first.

Beats outside a frame are discarded and not counted. ``s_axis_tready`` is low
while the input FIFO is full and while ``CTRL.enable`` is 0. It is also low
during a reset of ``rst_n`` or ``dmd_rst_n`` and until the FIFO has been
emptied after it, as given in "Reset timing". The input FIFO holds 32 beats in
its storage, and one more waits in its output register for the frame
assembler. A start beat that waits for a free core is held in the
dispatcher, and the beat behind it in the frame assembler, and
``STATUS.input_pending`` does not show these two. With no core free, an
empty input therefore accepts 35 beats from a frame's start beat on before
``s_axis_tready`` falls.

Decoded output
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``m_axis_tdata``
     - 32
     - decoded bits, bit j of beat n is information bit 32n + j
   * - ``m_axis_tuser``
     - 6
     - bits 4 to 0 iterations run, bit 5 parity good
   * - ``m_axis_tlast``
     - 1
     - beat 31 of the frame
   * - ``m_axis_tvalid``
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - beat accepted when both are high

A decoded frame is 32 beats, and ``m_axis_tuser`` holds the same value on all
of them. Frames leave in the order in which their good input frames ended,
whatever the order in which the cores finish. A decoded bit is 1 for a
negative total (bit value 1). Parity good means that the last iteration found
every parity check satisfied. ``m_axis_tvalid`` is low while the ``clk``
domain is in reset, and once raised it stays high until the beat is
accepted, with ``tdata``, ``tuser`` and ``tlast`` unchanged.

Register interface
------------------

The AXI4-Lite slave has 8-bit byte addresses and 32-bit data. Only
word-aligned addresses are decoded, address bits 1 and 0 are ignored, and
``s_axil_wstrb`` is ignored, so every write writes the whole register. An
access to an undefined address reads 0, ignores the write and answers OKAY.
``bresp`` and ``rresp`` are always OKAY (0). The slave accepts one write and
one read at a time. A write is taken when both its address and its data have
arrived, in either order or together, and ``bvalid`` follows one or more cycles
later. During a reset of ``axil_rst_n`` every ready and valid output of this
interface is low, from the edges given in "Reset timing".

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``s_axil_awaddr``
     - 8
     - in
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
   * - ``s_axil_bresp``
     - 2
     - out
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
   * - ``s_axil_araddr``
     - 8
     - in
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
   * - ``s_axil_rdata``
     - 32
     - out
   * - ``s_axil_rresp``
     - 2
     - out
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
   * - ``irq``
     - 1
     - out, level, in ``axil_clk``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C445043
     - constant
   * - 0x04
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 ``enable`` (input accepted), bit 1 ``early_stop``
   * - 0x08
     - ``MAX_ITER``
     - RW
     - 10
     - bits 4 to 0, maximum iterations; 0 is taken as 1
   * - 0x0C
     - ``OFFSET``
     - RW
     - 1
     - bits 1 to 0, min-sum offset
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 frame done, bit 1 frame dropped, bit 2 parity failure
   * - 0x14
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - sticky events, same bits as ``IRQ_ENABLE``
   * - 0x18
     - ``FRAMES_DONE``
     - RO
     - 0
     - decoded frames sent, wraps at 2^32
   * - 0x1C
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - input frames dropped, wraps at 2^32
   * - 0x20
     - ``PARITY_FAILS``
     - RO
     - 0
     - decoded frames sent with parity bad, wraps at 2^32
   * - 0x24
     - ``STATUS``
     - RO
     - 0
     - bits 3 to 0 core busy, bit 8 input frame open, bit 9 input pending
   * - 0x28
     - ``COUNT_CLEAR``
     - WO
     - 0
     - writing bit 0 as 1 clears the three counters; reads 0
   * - 0x2C
     - ``REVISION``
     - RO
     - 0x0103
     - bits 15 to 8 major release number, bits 7 to 0 minor release number

Bits outside a register's fields read 0, and writes to them are ignored.
Writes to the read-only registers are ignored as well.

``irq`` is high while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is 1.

``STATUS.frame_open`` (bit 8) is 1 from a frame's first beat until the frame
assembler has closed the frame, and 0 while beats are discarded.

``STATUS.input_pending`` (bit 9) is 1 while a soft-symbol beat waits on the
read side of the input FIFO: a word that is written and not yet read out, or
a beat held for the frame assembler. It is 0 while the read side flushes, so
a reset of one domain never shows a beat that is being discarded. The flush
begins at most four ``dmd_clk`` cycles and then four ``clk`` cycles after
``rst_n`` or ``dmd_rst_n`` falls and lasts until the FIFO is empty after the reset's
release, and the bit then stays 0 until the next beat is accepted at
``s_axis``. ``axil_rst_n`` does not change the bit. Like the other ``STATUS``
bits, it lives in ``clk`` and is read as synchronous data.

A beat reaches the read side through the write pointer's two-stage
synchronizer. Clock edges are counted from the first ``clk`` edge that comes
at least a flop's setup time after the ``dmd_clk`` edge that took the beat.
The bit is then 1 for every read accepted from the third such edge up to and
including the edge at which the frame assembler takes the beat, which is the
fourth at the earliest. A beat that finds the read side empty therefore shows
in a read accepted at the third edge even when the assembler takes it at once.

The events are taken in ``clk``. Frame done is the acceptance of a frame's
last output beat, and parity failure is the same beat of a frame whose parity
is bad. Frame dropped is the end of a dropped frame at the input, or the
first beat of a frame with rate code 3. The counters and ``IRQ_STATUS`` live
in ``clk`` and are read as synchronous data. An event is seen by every read
accepted two or more ``clk`` cycles after it, and ``irq`` follows
``IRQ_STATUS`` within one ``axil_clk`` cycle.

A write to ``IRQ_STATUS`` or ``COUNT_CLEAR`` acts exactly once in ``clk``,
unless the ``clk`` domain is in reset then (reset table below).
The clear acts in the ``clk`` cycle that begins at the edge raising
``s_axil_bvalid``, so an event in that cycle or later is kept. For frame done
and parity failure, that is a last output beat accepted at that edge or
later. Every read accepted after the write response sees the clear.

Settings
~~~~~~~~

``CTRL.early_stop``, ``MAX_ITER`` and ``OFFSET`` are sampled when a frame's
first beat is offered to a core, and that frame keeps them however the
registers change later. A write applies to every frame whose first beat is
accepted at ``s_axis`` after the write response. A frame whose first beat was
accepted earlier can be decoded with either value, because that beat may
still wait in the input FIFO or for a free core. ``MAX_ITER`` bits 4 to 0
read back as written, also when they are 0.

``CTRL.enable`` is passed to ``dmd_clk`` through a synchronizer. Clearing it
lowers ``s_axis_tready`` within four ``dmd_clk`` cycles of the write
response, and setting it raises ``s_axis_tready`` as quickly. Beats accepted
in between are taken as usual, so a frame in progress waits and is not
dropped.

Requests that meet
~~~~~~~~~~~~~~~~~~

- An event in the ``clk`` cycle in which a write of 1 to its ``IRQ_STATUS``
  bit acts leaves the bit set, so no event is lost.
- An event in the ``clk`` cycle in which ``COUNT_CLEAR`` acts leaves that
  counter at 1.
- Events of the same kind in back-to-back ``clk`` cycles are each counted.
- A read and a write accepted in the same ``axil_clk`` cycle to one address
  return the value from before the write.
- Two frames never compete for one core: the input waits while no core can
  take a frame.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - its own domain
     - the other domains
   * - ``rst_n``
     - cores, frame assembler, dispatcher, output arbiter, counters and
       ``IRQ_STATUS`` return to reset, and every frame in the decoder is lost.
       A frame partly sent at ``m_axis`` is cut without ``tlast``, and the
       next frame starts with its beat 0
     - the input FIFO is emptied on both sides, and the beats accepted before
       ``s_axis_tready`` fell are lost with it. No beat is accepted while the
       ``clk`` domain is in reset. Registers in ``axil_clk`` keep their
       values and can be accessed, counter reads return 0, and a write of
       ``IRQ_STATUS`` or ``COUNT_CLEAR`` is answered and has no effect
   * - ``dmd_rst_n``
     - the input FIFO's write side returns to reset and ``s_axis_tready`` is
       low
     - the FIFO's read side is emptied, and a frame that was open at the
       input is dropped and counted. The FIFO is judged when its flush
       begins. A frame with a beat still in the FIFO then counts as open,
       and a good frame whose beats have all left it is decoded. Decoding
       and output go on
   * - ``axil_rst_n``
     - registers return to their reset values, and a transfer in flight is
       abandoned
     - decoding goes on. Frames already passed to a core keep their settings,
       and frames whose first beat is accepted after the reset take the reset
       values. Counters and ``IRQ_STATUS`` keep their values

Reset timing
~~~~~~~~~~~~

Edges below are rising edges of the named clock, counted from the first one
after the reset port falls. A ready or valid output that falls at an edge is
still high at that edge, so a transfer offered there is taken. A first
synchronizer stage that resolves late, which a simulation never shows, moves
every later fall or rise by one edge, and then one beat more can be accepted
after ``rst_n`` or ``dmd_rst_n`` falls.

- After ``rst_n`` falls, its copy in ``dmd_clk`` falls at the second
  ``dmd_clk`` edge, and ``s_axis_tready`` falls with it, so at most two beats
  are accepted after the fall. The ``clk`` domain's reset falls at the second
  ``clk`` edge after that ``dmd_clk`` edge, and the ``clk`` registers take
  their reset values at the third, where ``m_axis_tvalid`` falls. Until then
  ``m_axis`` delivers beats as usual.
- After ``dmd_rst_n`` falls, ``s_axis_tready`` falls at the second
  ``dmd_clk`` edge, and the FIFO's write side takes its reset values at the
  third.
- After ``axil_rst_n`` falls, ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` fall at the second ``axil_clk`` edge. The register file
  takes its reset values at the third, where ``s_axil_bvalid``,
  ``s_axil_rvalid`` and ``irq`` fall.

On release, each synchronized reset rises at the second edge of its clock
after its input rises, so the ``clk`` domain leaves reset two ``clk`` edges
after the ``dmd_clk`` copy of ``rst_n`` has risen. After ``rst_n`` or
``dmd_rst_n`` is released, ``s_axis_tready`` stays low until both sides of
the input FIFO have been emptied, which takes at most 20 ``dmd_clk`` cycles
at the rated clocks, counted from the later release when both were
asserted. After ``axil_rst_n`` is released,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` rise within
three ``axil_clk`` cycles. A transfer offered in the first cycle after any
reset is therefore held until its ready rises, and is not lost.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``test_mode``
     - 1
     - 1 in every test mode, 0 in operation
   * - ``scan_en``
     - 1
     - 1 while scan chains shift
   * - ``scan_in``
     - 18
     - chain inputs
   * - ``scan_out``
     - 18
     - chain outputs

Chains 0 to 15 are in ``clk``. Chain 4n+m runs through a segment of the top's
own ``clk`` flip-flops and then through chain m of core n to
``scan_out[4n+m]``. Chain 16 is in ``axil_clk`` and chain 17 in ``dmd_clk``.
With ``test_mode`` high the clock
gates are open, the reset synchronizers are bypassed so that the reset ports
act directly, and the SRAMs are disabled. In operation ``test_mode`` and
``scan_en`` must be 0.

Core partition
--------------

``ldpc_core`` has ``clk``, ``rst_n`` (already synchronized to ``clk``), the
scan ports ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``,
and three groups of signals.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``load_valid``
     - 1
     - in
     - load transfer offered
   * - ``load_ready``
     - 1
     - out
     - load transfer accepted when both are high
   * - ``load_start``
     - 1
     - in
     - first data beat of a frame, carries the settings
   * - ``load_end``
     - 1
     - in
     - end marker, carries no data
   * - ``load_data``
     - 32
     - in
     - eight soft values, as at the input
   * - ``load_rate``
     - 2
     - in
     - rate code, with ``load_start``
   * - ``load_max_iter``
     - 5
     - in
     - maximum iterations 1 to 31, with ``load_start``
   * - ``load_offset``
     - 2
     - in
     - min-sum offset, with ``load_start``
   * - ``load_early_stop``
     - 1
     - in
     - early stop, with ``load_start``
   * - ``load_good``
     - 1
     - in
     - with ``load_end``, the frame is good
   * - ``load_tag``
     - 4
     - in
     - with ``load_end`` and ``load_good``, the frame's sequence tag
   * - ``result_valid``
     - 1
     - out
     - result beat offered
   * - ``result_ready``
     - 1
     - in
     - result beat accepted when both are high
   * - ``result_data``
     - 32
     - out
     - decoded bits, as at the output
   * - ``result_last``
     - 1
     - out
     - beat 31
   * - ``result_tag``
     - 4
     - out
     - sequence tag of the offered frame
   * - ``result_iterations``
     - 5
     - out
     - iterations run
   * - ``result_parity_good``
     - 1
     - out
     - parity good
   * - ``status_free``
     - 1
     - out
     - a channel half is free, so a frame can start
   * - ``status_busy``
     - 1
     - out
     - decoding or holding a result

A frame is loaded as ``load_start`` beat, data beats, then one ``load_end``
transfer. ``load_ready`` is low on a ``load_start`` beat unless a channel half
is free, and high for data beats and the end marker of the frame being
loaded. A frame ended with ``load_good`` low releases its half and is never
decoded, and a frame may end bad before all its beats have arrived. Good
frames are decoded in the order in which they ended. A frame's first
variable sweep starts only after the last beat of the previous result has
been accepted, because the decision store holds that result until then.
``result_tag``, ``result_iterations`` and ``result_parity_good`` are valid
with ``result_valid`` and constant through the frame's 32 beats.
