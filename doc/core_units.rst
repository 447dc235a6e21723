Datapath units
--------------

The core's datapath is built from eight units. Two wrappers hold the only
instances of PDK cells (the SRAM macro and the clock gate), and the other six
are plain registers and logic. Every unit runs on ``clk``. A cycle below is
one period of ``clk``, and a signal presented in cycle t is sampled at the
rising edge that ends cycle t. Registers that hold control state have a
synchronous reset on ``rst_n``, while data registers have none.

Messages are 5-bit two's complement values in the range -15 to +15, and lane
l of a 12-lane bus sits in bits 5l + 4 to 5l (bit l for decisions and masks).
Lanes 0 to 5 form lane group 0 and lanes 6 to 11 lane group 1.

SRAM wrapper
~~~~~~~~~~~~

``ldpc_sram_2p`` holds one RM_IHPSG13_2P_512x32_c2_bm_bist macro
(``u_macro``). Port A only reads and port B only writes. The delay inputs are
tied to 1 and the BIST inputs are inactive. With ``test_mode`` high both
memory enables are low, so scan shift never reaches the array.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - clock of both ports
   * - ``test_mode``
     - 1
     - in
     - disables both ports
   * - ``read_enable``
     - 1
     - in
     - read of ``read_address``
   * - ``read_address``
     - 9
     - in
     - read row
   * - ``read_data``
     - 32
     - out
     - macro output, unregistered
   * - ``write_enable``
     - 1
     - in
     - write of ``write_address``
   * - ``write_address``
     - 9
     - in
     - write row
   * - ``write_data``
     - 32
     - in
     - write data
   * - ``write_mask``
     - 32
     - in
     - bit mask, 1 means the bit is written

A read presented in cycle t drives ``read_data`` from the clock-to-output time
after the edge that ends cycle t, and the output holds until the next read.
A write presented in cycle t takes effect at the same edge. The macro does not
arbitrate its ports, so a read and a write of the same row must never be
presented in the same cycle.

Clock gate
~~~~~~~~~~

``ldpc_clock_gate`` holds one sg13g2_slgcp_1, the PDK's latch-based gate. The
enable is latched while ``clk`` is low, so ``enable`` high in cycle t passes
the rising edge that ends cycle t. ``test_enable`` high passes every edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - clock
   * - ``enable``
     - 1
     - in
     - passes the next rising edge
   * - ``test_enable``
     - 1
     - in
     - holds the gate open
   * - ``gated_clk``
     - 1
     - out
     - gated clock

Edge bank
~~~~~~~~~

``ldpc_edge_bank`` is one lane group's edge memory, two wrappers ``u_even``
and ``u_odd`` that hold the even and odd word addresses. Word a sits in row
a / 2 of the macro that address bit 0 selects. A request names word a, and
the bank reads or writes words a and a + 1 together, each from its own macro.
Word a + 1 of an odd a is one row further down in the even macro, so the
bank adds that row itself. The pair a = 1,023 and 0 must be asked for as two
requests. Each word carries six lanes in bits 29 to 0. Bits 31 and 30 of the
macros are written 0 and masked off.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset
   * - ``test_mode``
     - 1
     - in
     - disables both macros
   * - ``read_enable``
     - 1
     - in
     - read request
   * - ``read_address``
     - 10
     - in
     - word a, the lower word of the pair
   * - ``read_single``
     - 1
     - in
     - only word a is needed, the other macro stays disabled
   * - ``read_low``
     - 30
     - out
     - word a
   * - ``read_high``
     - 30
     - out
     - word a + 1, undefined after a single read
   * - ``write_enable_low``
     - 1
     - in
     - write word a
   * - ``write_enable_high``
     - 1
     - in
     - write word a + 1
   * - ``write_address``
     - 10
     - in
     - word a
   * - ``write_low``, ``write_high``
     - 30
     - in
     - data of words a and a + 1
   * - ``write_mask_low``, ``write_mask_high``
     - 6
     - in
     - lane masks of words a and a + 1, 1 means the lane is written

.. list-table:: Edge bank timing, request in cycle t
   :header-rows: 1

   * - cycle
     - read
     - write
   * - t + 1
     - address and enable registers drive the macros
     - write registers drive the macros
   * - t + 2
     - macro read, data captured at the end of the cycle
     - macro written at the end of the cycle
   * - t + 3
     - ``read_low`` and ``read_high`` valid, after the bank order multiplexer
     -

Read data are valid in cycle t + 3 only, because the capture registers load
every cycle. A read presented in cycle t returns every write presented before
cycle t. A read and a write of the same word must never be presented in the
same cycle, since both reach the macro at the same edge.

Read funnel
~~~~~~~~~~~

``ldpc_read_funnel`` takes 12 consecutive lanes out of the 24 lanes of two
words. Output lane l is lane (``select`` + l) mod 24 of {``in_high``,
``in_low``}, where lanes 0 to 11 are ``in_low``. The first stage rotates by a
multiple of four lanes and keeps 15 lanes, and the second rotates by 0 to 3.
The parameter ``WIDTH`` is 5 for messages and 1 for decision bits.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - clock
   * - ``enable``
     - 1
     - in
     - both stages load
   * - ``in_low``, ``in_high``
     - 12 x ``WIDTH``
     - in
     - lanes 0 to 11 and 12 to 23
   * - ``select``
     - 5
     - in
     - first lane taken, 0 to 23
   * - ``out``
     - 12 x ``WIDTH``
     - out
     - selected lanes, registered

Inputs presented in cycle t with ``enable`` high appear on ``out`` in cycle
t + 2, provided ``enable`` is also high in cycle t + 1. The funnel has no
reset.

Write funnel
~~~~~~~~~~~~

``ldpc_write_funnel`` is the inverse rotation. Lane l of ``in`` goes to
position (``select`` + l) mod 24 of {``out_high``, ``out_low``}, and its mask
bit goes to the same position of {``out_mask_high``, ``out_mask_low``}.
Positions that receive no lane have mask 0 and data 0.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - clock
   * - ``in``
     - 12 x ``WIDTH``
     - in
     - lanes in variable order
   * - ``in_mask``
     - 12
     - in
     - lanes to be written
   * - ``select``
     - 5
     - in
     - position of lane 0, 0 to 23
   * - ``out_low``, ``out_high``
     - 12 x ``WIDTH``
     - out
     - positions 0 to 11 and 12 to 23, registered
   * - ``out_mask_low``, ``out_mask_high``
     - 12
     - out
     - masks of the same positions, registered

Inputs presented in cycle t appear on the outputs in cycle t + 1. The funnel
has no reset, so its outputs are undefined until the first edge.

Check unit
~~~~~~~~~~

``ldpc_check_unit`` runs the offset min-sum update of 12 checks at once, one
input a cycle. A group is the run of inputs from ``in_first`` to ``in_last``,
at most 32. A block that crosses the wrap of its permutation arrives as two
inputs whose masks are complementary. Lanes outside Z are masked in every
input.

While a group is gathered, each lane keeps the two smallest magnitudes
(min1, min2), the input number of min1, the product of the signs and the XOR
of the decision bits, over the inputs in which the lane is masked in. The
signs of every input pass a 32-entry FIFO, written at each input and read at
each output. At the last input the summary is copied into the send registers
together with ``offset``, and the next group is gathered while the previous
one is sent. The group spacing rule (see node unit timing) keeps at most 32
signs in the FIFO, and an entry can be written in the cycle in which its old
sign is sent.

For input j of the group and a masked-in lane, the output is

   c = (sign product XOR sign of input j) * max(m - offset, 0)

where m is min2 if input j holds the lane's min1 and min1 otherwise. On a tie
the earlier input holds min1, and the result is the same either way. Outputs
of masked-out lanes are undefined, and the write mask removes them.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset
   * - ``test_enable``
     - 1
     - in
     - holds every clock gate open
   * - ``offset``
     - 2
     - in
     - min-sum offset, sampled with the last input
   * - ``in_valid``
     - 1
     - in
     - input present
   * - ``in_first``, ``in_last``
     - 1
     - in
     - first and last input of a group, both high for a group of one
   * - ``in_message``
     - 60
     - in
     - 12 variable-to-check messages
   * - ``in_mask``
     - 12
     - in
     - lanes that take part in this input
   * - ``in_decision``
     - 12
     - in
     - decision bits of the variables on the input's lanes
   * - ``out_valid``
     - 1
     - out
     - output present
   * - ``out_message``
     - 60
     - out
     - 12 check-to-variable messages, in input order
   * - ``out_parity_valid``
     - 1
     - out
     - parity present, one cycle a group
   * - ``out_parity``
     - 12
     - out
     - XOR of the group's masked-in decision bits, 1 means unsatisfied

Variable unit
~~~~~~~~~~~~~

``ldpc_variable_unit`` updates 12 variables at once, one stored check
message a cycle, at most six inputs a group. The total of each lane starts
from its 4-bit channel value, taken with the first input, and adds every
message exactly, in 9 bits. The two inputs marked ``in_row1`` also add into a
separate row-1 sum. The messages of every input pass a six-entry FIFO with
their ``in_row1`` flag, written at each input and read at each output. At the
last input the total and the row-1 sum move into the send registers, and the
next group is gathered while the previous one is sent. The group spacing rule
keeps at most six inputs in the FIFO.

For input j of the group the output is sat5(total - c_j), or
sat5(total - row-1 sum) on both row-1 inputs, where sat5 clips to -15 and
+15. The decision is 1 when the total is negative.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset
   * - ``test_enable``
     - 1
     - in
     - holds every clock gate open
   * - ``in_valid``
     - 1
     - in
     - input present
   * - ``in_first``, ``in_last``
     - 1
     - in
     - first and last input of a group
   * - ``in_message``
     - 60
     - in
     - 12 stored check-to-variable messages
   * - ``in_row1``
     - 1
     - in
     - input is one of the two row-1 edges of v5
   * - ``in_channel``
     - 48
     - in
     - 12 channel values, 4-bit two's complement, lane l in bits 4l + 3 to
       4l, sampled with ``in_first``
   * - ``in_zero``
     - 1
     - in
     - take every message as 0, sampled with each input and held for the
       group
   * - ``out_valid``
     - 1
     - out
     - output present
   * - ``out_message``
     - 60
     - out
     - 12 variable-to-check messages, in input order
   * - ``out_decision_valid``
     - 1
     - out
     - decisions present, one cycle a group
   * - ``out_decision``
     - 12
     - out
     - decision bits, 1 for a negative total

A group has exactly two ``in_row1`` inputs or none.

In both node units every register with a load enable sits behind its own
clock gate (``ldpc_clock_gate``) instead of a hold multiplexer: one gate for
the gathered sums, one for the send registers and one for each FIFO entry.
Only the counters and the valid flags have a reset.

Node unit timing
~~~~~~~~~~~~~~~~

Both node units have the same timing. For a group whose last input is
presented in cycle t:

- ``out_parity_valid`` or ``out_decision_valid`` is high in cycle t + 1;
- the output for input j (from 0) has ``out_valid`` high in cycle t + 2 + j.

The outputs of a group therefore take as many consecutive cycles as the group
had inputs, whatever gaps there were between its inputs. Inputs are numbered
by a count that returns to 0 after every ``in_last``, so every group must end
with ``in_last``, and ``in_first`` must mark the input that follows it. Two groups must not
overlap at the output, so the last input of a group must come at least n
cycles after the last input of the previous group, where n is the previous
group's input count. Groups of equal size meet this rule back to back, and a
group that follows a larger one needs the difference in idle cycles. The unit
does not check the rule, and a breach corrupts the previous group's outputs.

Decision store
~~~~~~~~~~~~~~

``ldpc_decision_store`` holds ``WORDS`` (176) words of 12 decision bits in
flip-flops. Each word has its own clock gate, which replaces the 12 hold
multiplexers that a shared enable would need, so only the word being written
is clocked. The gates are held open while ``test_mode`` or ``scan_en`` is
high, and a capture edge in that state writes ``write_data`` into every word.

A read gives two adjacent words. Even and odd words are kept apart, so words a
and a + 1 always come from different halves and each half has one read
multiplexer over its ``WORDS`` / 2 words.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset of the read registers
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - hold every clock gate open
   * - ``write_enable``
     - 1
     - in
     - write of a whole word
   * - ``write_address``
     - 8
     - in
     - word written, below ``WORDS``
   * - ``write_data``
     - 12
     - in
     - decision bits
   * - ``read_address``
     - 8
     - in
     - word a, below ``WORDS``
   * - ``read_low``, ``read_high``
     - 12
     - out
     - words a and a + 1, registered, 0 after reset

A write presented in cycle t changes the word at the edge that ends cycle t.
A read presented in cycle t gives its words in cycle t + 1, so a read of a
word written in the same cycle returns the old value. ``WORDS`` must be even,
and ``read_high`` is undefined for a = ``WORDS`` - 1.

Unit tests
~~~~~~~~~~

Each unit has a self-checking testbench in ``tests/unit`` against a small
reference written in the bench, and ``tests/unit/run.sh`` lints every unit,
parses it in synthesis, builds and runs every bench in the simulator and
fails on the first failure. The benches
drive random traffic with these cases:

- edge bank: every address pair, single and pair reads, partial lane masks,
  writes in test mode that must not land;
- funnels: every select at both widths, random masks and enable gaps;
- check unit: 3,000 groups of 2 to 32 inputs, split blocks, lanes outside Z,
  offsets 0 to 3, magnitudes of 15 and near the offset, back-to-back groups
  at the tightest spacing;
- variable unit: 5,000 groups of 1 to 6 inputs, row-1 pairs, zeroed groups,
  punctured channel values, totals far beyond the message range;
- decision store: pair reads at every address, writes of either word of the
  pair in the same cycle, inputs driven from registers so that the gated
  clocks race the data as in the core, and a scan capture edge.

The benches use a behavioural model of the clock gate (sg13g2_slgcp_1) in
``tests/unit/models`` in place of the PDK's Verilog, which is built from
primitives.
