Core control and schedule
=========================

A core decodes one frame at a time. The load port writes a frame into a free
half of the channel bank, the sequencer runs its iterations over the two edge
banks, and the result port reads the decoded bits out of the decision store.
The arithmetic is the one in ``decoding.rst``, and the storage layout is the
one in ``bank_map.rst``. The datapath units are described in
``core_units.rst``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - work
   * - ``u_load``
     - ``ldpc_load_port``
     - load handshake, state and settings of the two channel halves, order of
       frames to decode
   * - ``u_channel``
     - ``ldpc_channel_bank``
     - channel SRAM, two halves of 256 words
   * - ``u_sequencer``
     - ``ldpc_sequencer``
     - frame and iteration control, sweep walkers (``ldpc_address_gen``,
       ``ldpc_rate_table``), node input alignment, early stop
   * - ``u_bank0``, ``u_bank1``
     - ``ldpc_edge_bank``
     - edge messages of lanes 0 to 5 and 6 to 11
   * - ``u_read_funnel``, ``u_decision_funnel``
     - ``ldpc_read_funnel``
     - read rotation of messages and of decision bits
   * - ``u_write_funnel``
     - ``ldpc_write_funnel``
     - write rotation and lane masks
   * - ``u_check``, ``u_variable``
     - ``ldpc_check_unit``, ``ldpc_variable_unit``
     - node updates
   * - ``u_accumulator``
     - ``ldpc_accumulator``
     - row-1 recursion, v3 decisions and row-1 parity
   * - ``u_decisions``
     - ``ldpc_decision_store``
     - one decision bit a stored variable
   * - ``u_parity``
     - ``ldpc_parity_count``
     - unsatisfied checks of the iteration
   * - ``u_result``
     - ``ldpc_result_port``
     - result beats

Frames
------

Each channel half is free, loading, ready or decoding. A ``load_start`` beat
takes a free half (half 0 first) and its settings, data beats fill words 1 to
255 of the half in beat order, and the end marker either queues the half as
ready (``load_good`` high, with its tag) or frees it. Beats past word 255 are
dropped. ``load_ready`` is high while a frame is open and otherwise only while
a half is free, so it depends on state alone. Ready halves are decoded in the
order in which their frames ended.

The sequencer takes the oldest ready half when the result port is idle, so a
frame's first variable sweep never overwrites a result that is still being
sent. It frees the half as soon as decoding ends, and the next frame can load
into it while the result is read out. ``status_free`` is high while a half is
free and no frame is open, and ``status_busy`` while a frame is ready, being
decoded or being sent.

The result port reads the decision words of the information columns in
address order, which is information-bit order, and packs the valid lanes of
each word (all 12, or the 8, 4 or 8 of a sub-block's last word) into 32-bit
beats. It reads one word a cycle while its 56-bit buffer has room and holds
each beat until it is accepted.

Iteration schedule
------------------

An iteration is a variable sweep, a check sweep over rows 2 and 3 and the
accumulator pass over row 1, in that order. We start each phase's reads as
soon as the walker of the previous phase has issued its last read, so the
pipeline tails overlap:

- The check sweep begins with sub-block row 0 of row 2, whose v5 blocks
  (Pi2, Pi3 and Pi4) lie in v5's sub-blocks 0, 1 and 2. The words that the
  variable sweep writes last are those of v5's sub-block 3, and they are read
  only from sub-block row 1 onwards, at least 18 reads later at rate 4/5 and 66
  at rate 1/2.
- The accumulator reads only the row-1 blocks of v5 and the boundary
  regions, which the check sweep never touches, so it starts as soon as the
  check sweep's last read is issued. Its writes wait until the check sweep's
  last write has been issued.
- The next variable sweep waits for the accumulator's last write and for the
  parity count, because it overwrites the decisions that a stopping frame
  returns.

Decoding ends after the iteration whose unsatisfied count is 0 when early
stop is on, or after the frame's maximum iteration count. The parity status
is good when that last count is 0.

Sweep order
-----------

The variable sweep walks the stored columns in codeword order, then
sub-blocks q = 0 to 3, then words w = 0 to W-1, and reads word w of
sub-block q of every block of the column, one a cycle with no rotation. The
two row-1 blocks of v5 are marked for the variable unit. The channel values
of the word's twelve variables start at value 0 or 4 of a channel word, so
two channel words are read at the group's first two inputs and handed to the
variable unit with its first input. v5 is punctured and takes zeros. The
decision word of each group is written at the next decision address, since
the walk order is the decision store's address order.

The check sweep walks row 2 and then row 3, sub-block rows j = 0 to 3 and
check groups g = 0 to W-1, and for each group every block of the row: the
prepended column pairs first (at rates 2/3 and 4/5), then v1, v2, v4 and v5.
A block with shift s and sub-block q = (theta + j) mod 4 serves the group's
checks 12g + l from variables (12g + s + l) mod Z, which start at offset
t = (12g + s) mod Z.

- Without a wrap, word a = t div 12 and the next one are read with select
  t mod 12, and the pair is read as a single word when all lanes fit in
  word a.
- A group whose variables cross the end of the sub-block is read and
  written in two cycles. The first covers offsets t to Z-1 from words a and
  a+1 with select t mod 12. The second reads word 0 alone with select
  t + 24 - Z, so that lanes past the wrap take word 0's lanes 0 onwards.
  The lane masks of the two cycles are complementary.
- Lanes 12g + l >= Z of a sub-block's last group are masked in both cycles.

The decision words of the block's column are read beside the edge words,
through the one-bit funnel with the same select, and the check unit forms the
parity of each check from them.

The sequencer has two walkers of the same design. The read walker issues the
sweep's accesses, and the write walker replays the same sequence one step for
each node unit output, so that no queue of write addresses is needed. Each
walker is a three-stage pipeline: table look-up, start offset and bases, then
word, select, mask and the final addresses. The registers of the second and
third stage load through clock gates.

Edge loop
---------

Every access passes the same stages. A request issued in cycle T reaches the
node unit in cycle T + 5. A node unit emits output i of a group two cycles
after the group's last input plus i, and the write takes three more cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - 0
     - T
     - walker output register, collision check, request to both banks
   * - 1
     - T + 1
     - bank address registers, macro read at the end of the cycle
   * - 2
     - T + 2
     - macro data captured at the bank's pins
   * - 3
     - T + 3
     - bank order swap, first funnel half; decision words read in T + 2
   * - 4
     - T + 4
     - second funnel half
   * - 5
     - T + 5 and on
     - node unit gathers the group, then emits one output a cycle
   * - 6
     - L + 2 + i
     - write funnel, for output i of a group whose last input entered in L
   * - 7
     - L + 3 + i
     - bank write registers
   * - 8
     - L + 4 + i
     - macro write at the end of the cycle

With back-to-back inputs, an edge read from the macro in cycle T + 1 is
written back at the end of cycle T + n + 8 for a group of n inputs, so the
loop is eight stages plus the node's gathering.

The accumulator has its own loop: its reads take the same five cycles to its
input slots, but a window group is written only after its recursion, so its
read-to-write distance is longer and is not an edge-loop figure.

Accumulator
-----------

The accumulator runs the windows of row 1 twelve at a time, strand l taking
window 12g + l. Since phi_1(j) is 0 for j = 1 to 3 at every M, checks a_1 to
a_4 of a window group all lie at offset t = (12g + phi_1(0)) mod Z in
sub-blocks 3, 2, 1 and 0, so every rotated access of a group has the same
word, select and masks.

Its reads per group, each of them split in two at a wrap, are F_in and B_in
(aligned), l_0 from the I block at sub-block 0 (aligned), l_1 to l_3 from the
I block and l_4 from the Pi1 block (rotated). The decisions of v5(a_0) to
v5(a_4) come with them. The channel values c_0 to c_3 of v3 come from two or
three channel words each and are rotated into the lanes when the last word
arrives. Two input slots let a group be read while the one before it is
computed. The read requests pass a register before the banks, so the
collision check sees no arithmetic in front of it.

The compute takes eight cycles, one step of the metric loop each.
Steps 0 to 3 run the forward recursion f_0 to f_3, and steps 4 to 7 the
backward recursion b_3 to b_0. Backward step k also forms m_k from its own sum
l_(k+1) + b_(k+1) and the forward sum l_k + f_(k-1), which it adds again from
the stored f_(k-1), and with m_k the v3 decision and the parity of row-1
check a_k. Both recursions thus share one metric register, adder and min-sum,
each step reads every kind of slot entry through one port indexed by k, and
the values come out in the order in which they are written. The slot entry
of a step is selected one-hot from a register, so that the metric loop
starts at the multiplexer.

The v3 decision is not formed in the step's own cycle. Backward step k
registers its two sums, c_k, the exclusive-or of the decisions of v5(a_k) and
v5(a_(k+1)) and the lane mask, and the min-sum, the channel addition and the
parity of a_k follow in the next cycle into the parity register. Formed in
one cycle, that path would run from the entry select through two adders, the
min-sum and a third adder, deeper than any other path of the core. Row-1
parity thus reaches the parity count two cycles after its step. The
accumulator stays busy until the last parity has left, but the last group's
b_0 writes take longer, so no cycle is added.

Slot entries, metrics and request registers load through clock gates rather
than hold multiplexers. Each lane of a slot entry has a gate of its own,
because the two halves of a split access write complementary lanes of one
entry.

Its writes per group are f_0 to f_2 to the Pi1 block at sub-blocks 3 to 1,
f_3 to F_out and to the Pi1 block at sub-block 0, b_3 to b_1 to the I block
at sub-blocks 1 to 3, and b_0 to B_out and to the I block at sub-block 0
(aligned). F_out of window 12g + l goes to window (12g + l + phi_1(0)) mod Z
and B_out to (12g + l - phi_1(0)) mod Z, both rotated. A value is kept from
its compute step until its last write, and the next group's step that would
overwrite it waits.

We keep the boundary metrics in two regions of 2W words above the edge
region, F_in at the region's words 0 to W-1 and B_in at words W to 2W-1.
Iteration i writes region i mod 2 and reads the other one. With a single
region a group would overwrite F_in of a later group of the same pass, since
F_out goes phi_1(0) windows ahead. In the first iteration the reads are
ignored and the metrics are 0.

.. list-table::
   :header-rows: 1

   * - rate
     - E
     - region 0
     - region 1
   * - 1/2
     - 616
     - 616 to 637
     - 638 to 659
   * - 2/3
     - 528
     - 528 to 539
     - 540 to 551
   * - 4/5
     - 456
     - 456 to 461
     - 462 to 467

Stalls
------

- Group spacing. A node unit emits a group's outputs at a fixed time after
  its last input, so the last input of a group waits until as many cycles
  have passed since the previous group's last input as that group had
  inputs. This costs a cycle wherever a group with a wrap split is followed
  by one with fewer splits, in the check sweep only, and at the variable
  sweep's column changes where the degree drops. The first check group waits
  four cycles more, while the write walker restarts.
- Read-write collision. The macros have no conflict handling, so a read is
  held for one cycle when its word meets the write that the bank registers in
  the same cycle. This is rare (two cycles an iteration at rate 4/5).
- Walker fill. Each walker restart leaves the read port idle for four cycles.
- Accumulator writes wait for the check sweep's last writes.

Cycles
------

Measured in the core testbench over the ``workload`` vectors at ten
iterations without early stop. The variable and check columns count from the
sweep's start to the cycle after its last read, and the accumulator column from there to the
accumulator's last write, so the pipeline tails are in the next column.

.. list-table::
   :header-rows: 1

   * - rate
     - variable
     - check
     - accumulator
     - end
     - iteration
     - spacing stalls
     - collision stalls
   * - 1/2
     - 621
     - 580
     - 140
     - 1
     - 1,342
     - 22
     - 0
   * - 2/3
     - 535
     - 562
     - 89
     - 1
     - 1,187
     - 29
     - 0
   * - 4/5
     - 463
     - 565
     - 65
     - 1
     - 1,094
     - 39
     - 2

A variable sweep reads 616, 528 and 456 words at the three rates, and a check
sweep 553, 530 and 522 words, wrap splits included. Rate 1/2 takes 1,342
cycles an iteration against the 1,400-cycle bound. A rate-1/2 frame at ten
iterations takes 13,560 cycles from one result to the next, 140 of which are
the readout of the result and the start of the next frame, so four cores
deliver a frame every 3,390 cycles.

Checks
------

The core testbench (``tests/unit/ldpc_core_tb.sv``) loads every case of
``tests/cases/`` frame by frame through the load port with the settings of
its label and compares every result beat, iteration count and parity status
with the model's. It also fails on a node output without a write address and
on a read and a write of one macro word at the same edge, and prints the
cycles of each phase and the stalls. ``tests/unit/core_regress.sh`` builds it
and runs every case of the manifest with each of its settings, and the
workload also with back-pressure on the result port and with bad frames in
between. It fails unless every run prints its pass line. It also fails
unless every row-1 parity word reaches the parity count in the cycle that the
model's cycle walk gives, with no tolerance. Every case passes at every rate
and setting.

Loop distance check
-------------------

Concurrent assertions in ``ldpc_core`` watch the requests at the edge banks'
ports and pair every lane that a variable or check sweep reads with the next
write of that lane. The lanes of a read follow from its select and from the
node mask that arrives with it at the node unit, so writes are compared five
cycles late as well, which keeps the two in bank order. A run fails when:

- the next write of a lane is not the node unit's output for that read (a
  write of other lanes, or an accumulator write);
- a lane is read again before it has been written back, in the same sweep or
  in the next one;
- a lane has not been written back within the bound of its sweep.

Distances count from the read request to the write request, which is also the
distance between the macro read and the macro write. For input j of a group
whose last input is requested in cycle L, the write request comes in cycle
L + 8 + j, so the first input of the group waits longest, 8 cycles plus the
span of the group's requests. That span is n - 1 for a group of n inputs
issued back to back. Group spacing can hold the last input until the previous
group's size has passed, which keeps the span below the larger of the two
sizes, and each collision stall inside the group adds one cycle. The bound is
therefore 7 + n plus the collision stalls, where n is the largest group
counted in inputs, wrap splits included:

- Variable sweep. The largest column is v5 with six blocks, and its reads and
  writes are single words in storage order, which never collide. The bound is
  13 at every rate.
- Check sweep. The largest groups have 9, 13 and 26 inputs at rates 1/2, 2/3
  and 4/5, against row degrees of 6, 10 and 18, because several blocks of one
  group can cross a wrap. At rate 4/5 one of the iteration's two collision
  stalls falls inside a group of 26 inputs. The bounds are 16, 20 and 34.

The schedule does not depend on the data, so the reference model's cycle walk
gives the same worst figures. The core regression meets every bound exactly:

.. list-table::
   :header-rows: 1

   * - rate
     - variable bound
     - variable worst
     - check bound
     - check worst
     - pairs an iteration
   * - 1/2
     - 13
     - 13
     - 16
     - 16
     - 616 + 553
   * - 2/3
     - 13
     - 13
     - 20
     - 20
     - 528 + 530
   * - 4/5
     - 13
     - 13
     - 34
     - 34
     - 456 + 522

The design review's 25 cycles for a rate-4/5 check counted blocks alone. With
its wrap splits and a collision stall, the loop of such a group's first lane
is 34 cycles.

Accumulator reads are not paired. The accumulator reads one copy of each
row-1 message of v5 and writes both, and it reads its boundary metrics from
one region and writes them to the other, so its reads and writes do not match
lane for lane. Its read masks also stay inside the unit. Its writes are still
checked, and an accumulator write to a lane whose sweep write-back is
outstanding fails.

The accumulator's own reads are checked by a bound checker in the core
regression (``tb/ldpc_core_checks.sv``). It orders every access by the
schedule: the sweep writes of an iteration come before its accumulator pass,
and the window groups follow in order. It records the last accumulator read
of each lane and fails when a write that comes earlier in that order reaches
the bank in or after the cycle of that read, so a read never takes a lane
whose write is still in flight. The closest such pair in the regression is
627, 561 and 570 cycles apart at rates 1/2, 2/3 and 4/5. A mutant in which a
group reads l_0 from the word that the previous group writes last fails all
18 runs, and one that starts the accumulator right after the variable sweep
fails at rate 2/3, where its margin is gone.

A read and a write of one macro word in the same cycle with disjoint lanes is
no lane hazard, so the assertions pass it. The core testbench fails on it
separately. Only the assertions read the bookkeeping of the check, so
synthesis removes it, and the core's netlist is the same with and without it.

The core regression passes with the assertions, and so do all twelve runs of
the top-level testbench, where each of the four cores carries them. Each
assertion was seen to fail in the core regression on a copy of the RTL:

- every bound lowered by one, and separately one more write register stage,
  fail the distance assertion;
- writes held back by 100 cycles, with the distance assertion removed, fail
  the read-again assertion at rates 2/3 and 4/5;
- address bit 0 of the rate-4/5 check writes inverted fails the pairing
  assertion.

With the rate-4/5 check bound lowered to 33, the top-level testbench fails in
every run that carries rate-4/5 frames.

Node unit latency
-----------------

The sequencer relies on the check unit and the variable unit
having the same output latency (output i two cycles after the group's last
input, plus i), because the variable sweep's last groups and the check
sweep's first groups share the write walker and the spacing rule. A change of
either latency must keep the two equal.
