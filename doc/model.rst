Reference model
===============

The reference model in ``model/`` is a bit-exact Python description of the
decoder at the frame level. It holds the AR4JA code tables for k = 1,024 at
rates 1/2, 2/3 and 4/5, a systematic encoder, a quantizing AWGN channel, the
decoder of ``decoding.rst``, the edge-bank addresses of ``bank_map.rst`` and a
cycle count of one iteration. ``model/registers.py`` holds the values of the
read-only registers (``ID`` and, from release 1.1, ``REVISION``). It needs
Python 3.11 and numpy, and every command below runs from the top of the
repository.

Code and encoder
----------------

The theta_k and phi_k(j, M) figures are typed in for M = 128, 256 and 512 from
the AR4JA tables of the CCSDS TM Synchronization and Channel Coding Blue Book
(section 7.4.2). The rate-2/3 and rate-4/5 matrices are the rate-1/2 matrix
with two and four more pairs of column blocks in front of it. The encoder
solves the parity part of H over GF(2) once per rate, so the first 1,024
codeword bits are the information bits.

The channel sends bit 0 as +1, adds Gaussian noise for the given Eb/N0 at the
code's rate (1,024 over the sent bits), multiplies by 6 and rounds to a 4-bit
value from -8 to +7. The scale of 6 puts the noise-free value at +6 or -6.
We do not use 4, because offset 1 is then a large step, and at rate 4/5 and
4.0 dB the model decoded only 1 frame of 20 against 18 at a scale of 6. The
punctured v5 bits are not sent. Every random draw comes from numpy's default generator with an
explicit seed.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - time
   * - ``python3 -m model.selftest``
     - code tables, syndrome of encoded frames, arithmetic, noise-free
       decoding, address collisions, cycle bound, the read-only register
       values against the RTL's
     - 1 s
   * - ``python3 -m model.vectors generate``
     - writes ``tests/cases/`` and fails if a frame misses its expected outcome
     - 2 s
   * - ``python3 -m model.vectors check``
     - decodes every ``.in.hex`` again and compares it with its ``.out.hex``
     - 2 s
   * - ``python3 scripts/check_bank_map.py``
     - checks the tables of ``bank_map.rst`` against every edge and boundary
       address of the model, the reads of every wrap group and the boundary
       regions over three iterations
     - 1 s
   * - ``python3 -m model.cycles``
     - cycle count of one iteration, fails above 1,400 cycles
     - 1 s
   * - ``python3 -m model.cycles --rst``
     - the two cycle tables below, as they stand in this file
     - 1 s
   * - ``python3 -m model.cycles --compare LOG``
     - compares the count with the figures that the core testbench prints in
       ``LOG``, phase by phase and stall by stall
     - 1 s
   * - ``python3 -m model.cycles --parity FILE``
     - the cycle of every row-1 parity word, for the core testbench
     - 1 s
   * - ``python3 -m model.report``
     - the decoding table below and the cycle count
     - 4 s
   * - ``python3 -m model.bank_map --dump build/model/edges``
     - lists every edge with its block, sub-block, offset, word, macro,
       macro address and lane, one file per rate
     - 1 s

Each check prints a line for every item and ends with a failure count, and
exits non-zero on a failure or on a file that it cannot read.

Decoding results
----------------

The table comes from ``python3 -m model.report`` (20 frames a point, seed 1,
settings i10o1e1). A frame counts as decoded when its 1,024 bits are right and
its parity status is good. Raw bit errors are hard-decision errors over all
sent bits.

.. list-table::
   :header-rows: 1

   * - rate
     - Eb/N0 (dB)
     - raw bit errors
     - decoded bit errors
     - frames decoded
     - mean iterations
   * - 1/2
     - 2.5
     - 3,720
     - 90
     - 7
     - 9.8
   * - 1/2
     - 3.0
     - 3,218
     - 1
     - 19
     - 9.0
   * - 1/2
     - 3.5
     - 2,760
     - 0
     - 20
     - 7.8
   * - 2/3
     - 3.0
     - 1,529
     - 9
     - 15
     - 9.5
   * - 2/3
     - 3.5
     - 1,262
     - 0
     - 20
     - 7.8
   * - 2/3
     - 4.0
     - 1,003
     - 0
     - 20
     - 6.8
   * - 4/5
     - 4.0
     - 602
     - 17
     - 16
     - 8.8
   * - 4/5
     - 4.5
     - 471
     - 0
     - 20
     - 7.2
   * - 4/5
     - 5.0
     - 346
     - 0
     - 20
     - 6.2

Ten iterations are close to the limit at these levels, and most frames that
fail simply run out of iterations. The punctured v5 nodes start from zero, so
the first iteration gives them messages from row 3 only. A noise-free frame
stops after two iterations (see ``decoding.rst``).

Cycles per iteration
--------------------

``model/cycles.py`` counts one iteration by walking the schedule of
``core_control.rst`` cycle by cycle. It forms every access from the code
tables and the word addresses of ``bank_map.rst`` and takes no figure from the
RTL. Its constants stand together at the top of the file.

.. list-table::
   :header-rows: 1

   * - constant
     - cycles
     - meaning
   * - ``WALKER_FILL``
     - 4
     - start of a sweep to its first read
   * - ``PHASE_TURN``
     - 2
     - last read of a sweep to the start of the next phase
   * - ``READ_LATENCY``
     - 5
     - read request to the node unit input or accumulator slot
   * - ``NODE_LATENCY``
     - 2
     - last input of a group to its first output
   * - ``WRITE_REGISTER``
     - 1
     - output to the bank write register
   * - ``CHANNEL_LATENCY``
     - 3
     - accumulator channel request to its data
   * - ``ACCUMULATOR_STEPS``
     - 8
     - compute steps of a window group
   * - ``PARITY_LATENCY``
     - 2
     - backward step to its row-1 parity

The sweeps follow these rules:

- A variable group is one word of every stored block of a column. A check
  group is one access to every block of its row, or two where the group's
  variables cross the end of the sub-block.
- One read is issued a cycle. Output i of a group is registered at the bank
  8 + i cycles after the group's last read, to the words that the access read.
- The last read of a group waits until as many cycles have passed since the
  previous group's last read as that group had accesses. The first check group
  waits ``WALKER_FILL`` cycles more, for the write walker.
- A read waits a cycle while one of its words is registered for a write in the
  same cycle. A cycle held for both reasons counts as a collision stall, as in
  the core testbench.

The accumulator is counted in the same way:

- A window group reads F_in, B_in and l_0 to l_4, each rotated read split at
  the wrap, one request a cycle through a request register. At most two groups
  are read ahead of the compute.
- The channel values of v3 are read one word a cycle, two or three words for
  each of c_0 to c_3.
- A group's compute starts the cycle after its last edge data and its last
  channel word arrive. Step k forms f_k for k < 4 and b_(7-k) after that,
  and waits until the previous group's value of that name has had its last
  write. Each backward step gives one row-1 parity word, which reaches the
  parity count two cycles later.
- The writes go in the order of ``core_control.rst``, one a cycle, each after
  its value is formed. The first one waits until the check sweep's last write
  has been registered.

The variable column runs from the sweep's start to the start of the check
sweep, the check column to the start of the accumulator, the accumulator
column to the cycle after its last write, and the end column is the cycle in
which the sequencer decides whether to stop. We count the second iteration of
a frame, and the first and third give the same figures.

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

The table below gives the access counts behind it. A three-word group is one
whose 12 variables, read with a single select, would touch three words (design
review R2). With the two-cycle wrap reads, no access touches more than two
adjacent words, which the bank-map check confirms for every group.

.. list-table::
   :header-rows: 1

   * - rate
     - check block groups
     - groups crossing a wrap
     - three-word groups
     - check reads
     - accumulator reads
     - accumulator writes
   * - 1/2
     - 528
     - 25
     - 9
     - 553
     - 81
     - 119
   * - 2/3
     - 480
     - 50
     - 29
     - 530
     - 46
     - 69
   * - 4/5
     - 432
     - 90
     - 20
     - 522
     - 25
     - 39

The count equals the figures of the core testbench over the ``workload``
vectors at ten iterations without early stop, in every column and at every
rate (``--compare``). One rule differs in the RTL without changing a figure.
The sequencer's spacing counter does not advance in the check sweep's start
cycle, so the first check group waits one cycle longer than the rule above.
The first group of row 2 has at least six accesses at every rate, as many as
the last variable group, so that wait is always covered by its own reads.

Vectors
-------

``tests/cases/`` holds the vectors for the top-level testbench. Their format
and the list of cases are in ``tests/cases/README.rst``. Every decodable case
decodes to the sent bits with parity good at its first settings label, the
``noisy`` case ends with parity bad, and the ``v3err`` frames decode with six
v3 values received at magnitude 3 with the wrong sign. The ``checkpair``
frames are noise-free except for two weak wrong-sign values in one column, so
that the first iteration leaves exactly two unsatisfied checks in each of two
rows.

Limits
------

- The code tables are checked for block and edge counts, for permutations that
  do not overlap and for a zero syndrome of encoded frames. A wrong phi figure
  would still give a valid code and pass these checks, so the figures rest on
  the typed-in table alone.
- The cycle count follows the schedule of one iteration. It does not count
  the load of a frame, the result readout or the start of the next frame, so
  the frame interval comes from the testbench alone.
