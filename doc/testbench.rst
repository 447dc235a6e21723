Testbench
=========

The top-level testbench ``tb/ldpc_tb.sv`` drives ``ldpc_top`` through its
ports only and checks it against the reference model's vectors in
``tests/cases/``. It was written from the interface and decoding notes, not
from the RTL. Each run is selected by ``+test=NAME``, and the simulator adds
``+period_ns`` for ``clk``. The bench derives ``axil_clk`` from ``clk`` (half
the rate, rising edges aligned) and runs ``dmd_clk`` at 13.888 ns with an
unrelated phase.

Structure
---------

- A source in ``dmd_clk`` offers the beats of a queue, with random gaps where
  a run asks for them.
- The bench follows the input frame rules of the interface note on every beat
  that is taken. A good frame end queues the model's result for that frame and
  its settings, and a dropped frame raises the expected drop count.
- A sink in ``clk`` compares every output beat (``tdata``, ``tuser``,
  ``tlast``) with the head of that queue. A beat with no frame expected, a
  frame that never comes and a beat that changes before it is accepted are all
  errors. ``m_axis_tready`` can be random, or held so that a frame's last beat
  is accepted on a chosen phase of ``clk`` against ``axil_clk``.
- An AXI4-Lite master in ``axil_clk`` offers address and data together or in
  either order.
- The bench keeps its own count of frame-done, drop and parity-failure events
  and of the sticky status. At quiet points it reads the three counters and
  ``IRQ_STATUS`` and checks ``irq`` against ``IRQ_ENABLE``.
- Each reset port has a two-stage shadow in its own clock. ``rst_n`` reaches
  ``clk`` only through its copy in ``dmd_clk``, so its shadow is kept in
  ``dmd_clk`` and the ``clk`` shadow samples that shadow. While a shadow shows
  the reset in effect, ``s_axis_tready``, ``m_axis_tvalid`` and every AXI4-Lite
  ready and valid output must be low. A reset of ``clk`` also holds
  ``s_axis_tready`` low, seen through three ``dmd_clk`` edges. One edge of
  slack is allowed at each end, which leaves room for a late first
  synchronizer stage. The exact edges are checked in ``reset_entry``.
- Once ``rst_n`` and ``dmd_rst_n`` are both high again and ``CTRL.enable`` is
  1, ``s_axis_tready`` must rise within 20 ``dmd_clk`` cycles, with one edge of
  slack. Each run prints the longest wait that it saw.
- The expected ``ID`` and ``REVISION`` values are constants at the top of
  the bench, so a new release changes ``REVISION_VALUE`` alone.
- A watchdog ends each run, and a run that ends with beats or frames
  outstanding fails. The last line is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

Settings are named as in the vector files, so i20o0e0 is a maximum of 20
iterations, offset 0 and early stop off. Runs without a label use i10o1e1, the
reset values.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - covers
   * - ``rate12``
     - A v3-error frame, whose v3 bits have sign errors, three rate-1/2
       frames and the second v3-error frame, all with early stop on. Results,
       iterations, parity status, counters and an idle ``STATUS``.
     - R2, R3, R4 (RTL equal to the model)
   * - ``rate23``
     - Three rate-2/3 frames with early stop on.
     - R2, R4
   * - ``rate45``
     - Three rate-4/5 frames with early stop on.
     - R2, R4
   * - ``backpressure``
     - Twenty stray beats, a frame that runs ten iterations without
       converging, then eleven frames at i1o1e0. The input has 40% gaps and
       ``m_axis_tready`` is high 45% of the time. Every core finishes a frame
       early and holds it behind the slow one while its next frame waits in
       the other channel half. The last frame then finds no free half and
       fills the input FIFO, which must take at least 32 beats before
       ``s_axis_tready`` stays low. After 300 ``dmd_clk`` cycles full, a
       ``dmd_rst_n`` drops that frame. Twenty more stray beats and one frame
       fill the FIFO again, and it drains once the slow frame is out. The
       stray beats keep the FIFO pointers off a 32-beat boundary, since every
       frame is a multiple of 32 beats.
     - S2, input FIFO full, ``dmd_rst_n`` with the FIFO full, output ordering
       and stream rules
   * - ``malformed``
     - Eight malformed frames and stray beats between four good frames:
       short, a single beat, long with and without a later ``tlast``, rate
       code 3 ended by ``tlast`` and by a new frame, a restart, and a rate-2/3
       header with the length of rate 4/5. The good frames are the two
       v3-error frames, which share a core, and one frame each at 2/3 and
       4/5. The last good frame carries other rate codes after its first
       beat. Only the good frames come out, and ``FRAMES_DROPPED`` reads 8.
     - R6, input frame rules
   * - ``settings``
     - A dropped frame, then six frames, each decoded with the ``MAX_ITER``,
       ``OFFSET`` and ``CTRL.early_stop`` written while the previous frame
       streamed in, after other values that must reach neither frame. The
       settings are the reset values, i3o2e0, i20o0e0 (written address first
       and data first), i1o1e0 (a ``MAX_ITER`` of 0 written without strobes)
       and i3o2e0. During the fifth frame an AXI4-Lite reset comes with a
       write address in flight, and a read offered as it ends returns the
       reset value of ``MAX_ITER``. Every reset value, ``REVISION``
       included, is read next. The fifth frame keeps its settings, the
       sixth decodes with the reset values, and the counters and
       ``IRQ_STATUS`` are kept.
     - R7, settings rules, reset table (``axil_rst_n``)
   * - ``registers``
     - Reset values, ``REVISION`` (0x0000_0103, unchanged after writes of
       all ones and of zero), undefined and read-only addresses, both write
       orders, ignored strobes and address bits, and a read and a write
       offered together. ``CTRL.enable`` cleared in a frame holds the input for 300
       ``dmd_clk`` cycles with ``STATUS`` showing the open frame. Two frames
       end on each phase of ``clk``, one of each pair stopped after one
       iteration with bad parity and the other a ``checkpair`` frame. Two
       more ``checkpair`` frames are held at their last beat, so that
       ``COUNT_CLEAR`` and an ``IRQ_STATUS`` write each meet a frame-done
       event. ``irq`` follows every change of status and enable. The four
       ``checkpair`` frames fall on the four cores, and each must stop after
       three iterations, not after the first, whose only unsatisfied checks
       are two in one lane group of each of rows 2 and 3.
     - R8, requests that meet, register table, parity count
   * - ``reset_clk``
     - ``rst_n`` while one frame is being sent out and the next is half taken
       in. Both are lost. The counters and ``IRQ_STATUS`` read 0 afterwards,
       and ``IRQ_ENABLE`` keeps its value. A frame is offered and
       ``m_axis_tready`` is high as the reset ends, the first register read
       after it is ``REVISION``, and the next two frames decode. Frames run at i1o1e0, since only the traffic around the reset
       matters.
     - reset table, ``rst_n``
   * - ``reset_dmd``
     - ``dmd_rst_n`` while one frame is half taken in and an earlier one is
       being sent out slowly. The open frame is dropped and counted, and
       decoding and output go on. A frame is offered as the reset ends.
       Frames run at i1o1e0.
     - reset table, ``dmd_rst_n``
   * - ``reset_entry +seed=5``
     - Sixteen rounds of ``dmd_rst_n`` into a frame streaming at full rate and
       ``rst_n`` into another while a decoded frame waits at its last output
       beat, then sixteen ``axil_rst_n`` into register traffic with every
       valid held high. No transfer may be taken once the logic behind its
       port is in reset (see below). Frames run at i1o1e0.
     - reset table, reset timing, S2 at every port
   * - ``workload``
     - The iteration measurement below, then the sustained run. Eight frames
       at ten iterations with early stop off follow each other, and a ninth
       at i1o1e0 finds every channel half taken, so its first beat waits at
       the dispatcher until a core is free. ``STATUS`` is polled while the
       frames are in flight, and every core must show busy, and it must read
       idle at the end. Since every core has a second channel half, frames 5
       to 8 must all be taken in before frame 1 comes out. Prints both
       figures and the cycles an iteration at every rate, fails when any of
       them is over its limit, and gives the activity for power.
     - R1, throughput figures, S2 at the dispatcher

The partition's configuration runs ``workload`` alone, with ``u_core0`` as
the design under test.

Figures
-------

``FIGURE iteration_cycles`` is the worst cycles per iteration over the three
rates, and the run fails when any rate is over 1,400 cycles. For each rate the
bench takes the workload frame that stops earliest with early stop on, after
n iterations. It decodes that frame with early stop on and then off, and for
each it measures the ``clk`` cycles from the acceptance of its last input beat
to its first output beat. The difference of the two is 10 - n iterations,
since the FIFO, dispatch, load and output delays are the same in both, so the
figure is that difference divided by 10 - n and rounded up. The three frames
with early stop on are decoded together, fastest first. If ``STATUS`` shows
that two of them share a core, or one waits for the output of another, those
frames are decoded again one at a time. The same frames with early stop off
are frames 1 to 3 of the sustained run, each taken by an idle core, and one
that waits for the output of the frame before it is decoded again alone.

``FIGURE frame_interval_cycles`` is the mean number of ``clk`` cycles between
the last output beats of frames 4 and 8 of the sustained run. Frames 4 to 8
are at rate 1/2 and frames 5 to 8 each waited for a core, so all four cores
are busy over that interval and each delivers one rate-1/2 frame in it. The
run fails above 3,500 cycles.
Frames 5 and 6 are the two ``noisy`` frames. Their results were made with
early stop on, which they never use, and the bench checks at load time that
neither converges.

Resets into traffic
-------------------

``reset_entry`` checks that no port accepts a transfer while the logic behind
it is in reset, for each reset alone and at random phases against every clock.
Each reset falls at a random time inside a period of its clock, in steps of
1 ps, after a random number of transfers. ``rst_n`` is held for 10 to 16
``clk`` cycles, and ``dmd_rst_n`` and ``axil_rst_n`` for 4 to 8 cycles of
their own clock. While a reset is watched, the bench logs the ports at every
edge of each clock, as sampled before the edge, and judges the log once the
reset has ended. The bench reaches nothing inside the design, so the moment at
which a domain is in reset is taken from the ports:

- ``dmd_rst_n`` and ``axil_rst_n`` act at the second edge of their clock after
  the fall. No beat, and no write address, write data or read address, may be
  taken at the third edge or later, up to the second edge after the release.
  ``bvalid`` and ``rvalid`` are registers and must be low from the fourth
  edge.
- For ``rst_n`` the ``clk`` domain is in reset from the ``clk`` edge before the
  one at which ``m_axis_tvalid`` falls with ``m_axis_tready`` low. No beat may
  be taken at a ``dmd_clk`` edge at or after that ``clk`` edge, up to the
  second ``clk`` edge after the ``dmd_clk`` copy of ``rst_n`` is released.
- ``s_axis_tready`` must be low from the third ``dmd_clk`` edge after
  ``rst_n`` falls.
- ``m_axis_tvalid`` must fall at the third ``clk`` edge after the second
  ``dmd_clk`` edge after ``rst_n`` falls, or at the second if a ``clk`` edge
  coincides with that ``dmd_clk`` edge. ``irq`` follows ``IRQ_STATUS`` and
  must fall from that edge to one ``axil_clk`` cycle later.

The run has sixteen rounds, with ``IRQ_ENABLE`` at 2 and the settings at
i1o1e0. In each round:

#. A frame streams in at one beat a ``dmd_clk`` cycle, and ``dmd_rst_n``
   falls after a random number of beats, at most 28. The open frame is
   dropped and counted, which sets the drop bit of ``IRQ_STATUS`` and raises
   ``irq``.
#. Three beats outside any frame keep ``s_axis_tvalid`` high through the reset,
   and the next good frame follows them once ``s_axis_tready`` rises.
#. That frame is decoded, and 31 of its output beats are taken and compared.
   ``m_axis_tready`` then stays low, so the last beat waits.
#. Another frame streams in at full rate, and ``rst_n`` falls. It is lost with
   the waiting frame.

The frame after each ``dmd_rst_n`` is also the first after the ``rst_n``
before it, so it shows that the input and the decoder work again after both.
A last frame after the sixteenth round is decoded in full, and the counters,
``IRQ_STATUS`` and ``irq`` are checked. The four ``dmd_clk`` edges before each
fall must each take a beat, or the run fails as a bench error, because a
stalled input would pass by taking nothing.

For ``axil_rst_n`` the bench writes to the undefined address 0x30 and reads
``ID``, with ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready``
held high. Each reset falls 5 to 8 ``axil_clk`` cycles into the traffic, and
at least one write and one read must be answered (``ID`` and OKAY) within 19
``axil_clk`` cycles of the release. ``IRQ_ENABLE`` returns to 0 with each
reset, so ``irq`` must be low when the counters are read at the end.

The run prints one line for each reset and the totals. The release 1.2 RTL
(``rtl/`` of the commit that folded in its patches) was run with the same
bench in a copy of the tree.

.. list-table::
   :header-rows: 1

   * - count over 16 resets each
     - release 1.3
     - release 1.2
   * - beats taken after ``rst_n`` fell
     - 32
     - 32
   * - beats taken once the ``clk`` domain was in reset
     - 0
     - 18
   * - ``dmd_clk`` edges from the third with ``s_axis_tready`` high
     - 0
     - 0
   * - resets with ``m_axis_tvalid`` falling at another edge
     - 0
     - 16
   * - resets with ``irq`` falling outside its window
     - 0
     - 14
   * - beats taken at the first two edges after ``dmd_rst_n`` fell
     - 32
     - 32
   * - beats taken from the third edge
     - 0
     - 16
   * - transfers taken at the first two edges after ``axil_rst_n`` fell
     - 42
     - 42
   * - transfers taken from the third edge
     - 0
     - 13
   * - edges from the fourth with ``bvalid`` or ``rvalid`` high
     - 0
     - 0

On release 1.3, ``m_axis_tvalid`` fell at the third ``clk`` edge in every
reset, and ``irq`` at the fourth or fifth, the first ``axil_clk`` edge after
it. On release 1.2 the ``clk`` domain entered reset from ``rst_n`` directly,
and ``m_axis_tvalid`` fell between the second ``clk`` edge before the second
``dmd_clk`` edge and the first after it. Eight more seeds (1 to 4 and 6 to 9) pass on release 1.3.

The top's sign-off configuration plants three faults, each of which only
this run catches:

.. list-table::
   :header-rows: 1

   * - fault
     - ``reset_entry`` counts
   * - the ``clk`` reset synchronizer samples ``rst_n`` again
     - 20 beats once the ``clk`` domain was in reset, ``m_axis_tvalid`` off
       its edge in 16 resets and ``irq`` in 13
   * - ``s_axis_tready`` not gated by the synchronized ``dmd_rst_n``
     - 16 beats from the third edge after ``dmd_rst_n`` fell
   * - ``s_axil_awready`` not gated by the synchronized ``axil_rst_n``
     - 3 addresses from the third edge after ``axil_rst_n`` fell

The last fault shows only when ``s_axil_awready`` is high just before the
third edge, which the write traffic leaves it in about one cycle of four, so
it is caught in 3 of the 16 resets with this seed.

The run does not check the following:

- A first synchronizer stage that resolves late, which a simulation never
  shows. The exact edges above assume that it does not, and the shadows of
  the other runs leave one edge for it.
- A ``rst_n`` of the shortest length, four ``clk`` and two ``dmd_clk``
  cycles. The run holds it for at least 10 ``clk`` cycles.
- A ``clk`` edge that coincides with the second ``dmd_clk`` edge. The bench
  then accepts either ``clk`` edge and names the case in the reset's line,
  but no such reset came up in the seeds that were run.
- Resets of two domains at once, resets in test mode, and input with gaps.
- The last output beat of the frame after each ``dmd_rst_n``, which is held
  for the ``rst_n`` and lost. Only the last frame of the run is compared in
  full.

Run time
--------

Sign-off's bench check reports the simulation CPU of the runs together
(``rtl_simulation_s``). With ``reset_entry`` the eleven runs measured 27.6 s
and 27.8 s, at machine loads of about 11 and 9, and ``reset_entry`` itself
4.2 s and 4.5 s. The ten runs before it measured 29.9 s at a load of 2 to 5,
so the load moves the figure by more than the new run adds. Earlier builds took
40 s at a load of 16 on the 15 cores. The cycle counts below do not depend on
the load.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - CPU, first run
     - CPU, second run
   * - ``rate12``
     - 13,593
     - 2.5 s
     - 1.5 s
   * - ``rate23``
     - 12,755
     - 2.0 s
     - 2.2 s
   * - ``rate45``
     - 9,677
     - 1.8 s
     - 1.8 s
   * - ``backpressure``
     - 17,955
     - 2.1 s
     - 1.9 s
   * - ``malformed``
     - 12,187
     - 1.7 s
     - 1.4 s
   * - ``settings``
     - 28,821
     - 3.6 s
     - 4.5 s
   * - ``registers``
     - 8,381
     - 1.9 s
     - 1.5 s
   * - ``reset_clk``
     - 4,623
     - 1.1 s
     - 0.6 s
   * - ``reset_dmd``
     - 4,481
     - 0.7 s
     - 0.5 s
   * - ``reset_entry``
     - 35,281
     - 4.2 s
     - 4.5 s
   * - ``workload``
     - 39,435
     - 5.9 s
     - 7.4 s

The watchdog ends a run at 40,000 ``clk`` cycles, ``settings`` and
``reset_entry`` at 60,000 and ``workload`` at 80,000. Most of ``reset_entry``
is the sixteen frames that are decoded so that one waits at the output for
each ``rst_n``, about 2,000 cycles a round. Sign-off's coverage check over the
eleven runs gave 99.7% of lines (1,695 of 1,700) and 98.8% of branches (772
of 781).

Mutants
-------

Sign-off's mutant check left five survivors at the partition and seven at the
top in run 010. The partition caught 45 of its 50 mutants, and the top 43 of
its 51 with one more proved equivalent. The top's survivor proofs stopped at
the run's memory limit, so sign-off proved none of them equivalent. On the
release 1.1 RTL the partition's mutant check drew the same mutants and left
the same five survivors, with 28 of 30 caught over all modules and 17 of 20
in control logic.

A mutant's number comes from the draw and moves when the RTL changes, so the
table names each mutant by its change and gives its number in run 010. We
injected each change by hand into a copy of the RTL, in every instance of its
module, and ran the ten runs in the simulator. The unchanged RTL passes every
run.

For release 1.1 we looked again for a test at the ports for every survivor and
found none. Three act only in test mode, for which the interface note gives no
result at the ports. With any one of the other nine injected, every run's log,
figures and cycle counts included, is the same as with the unchanged RTL. The
table gives the reason for each. Only top 20 can change anything at the ports,
by a cycle that the interface note allows. Several reasons rest on the
schedule of an iteration, which depends on the rate and the iteration and
never on the data, and every rate runs in the bench. Counters added to a copy
of the RTL confirmed those reasons over the ten runs.

.. list-table::
   :header-rows: 1

   * - run 010
     - level
     - change
     - caught by, or why not
     - confirmed by
   * - 2
     - core
     - ``decoding`` stuck at 1 in ``status_busy`` (``ldpc_core.sv``:202)
     - ``workload``: ``STATUS`` read when idle at the end
     - hand injection, partition check
   * - 11
     - core
     - ``phase_q == CHECK_START`` stuck at 0 in the spacing counters
       (``ldpc_sequencer.sv``:208), so the first check group loses its four
       extra cycles
     - Not caught. The spacing rule never holds back the last read of the
       first check group, even with the four cycles counted. Its margin is at
       least 0, 4 and 16 cycles at rates 1/2, 2/3 and 4/5, so no cycle
       changes. Not proved equivalent.
     - hand injection, all cores, counters
   * - 18
     - core
     - ``read_half_q`` held at 0 outside ``read_load``
       (``ldpc_accumulator.sv``:314)
     - Not caught. The first half of a split accumulator read is repeated
       only when a collision stall falls between the two halves, and no
       rate's schedule has one (none in the 1,152 split reads of the ten
       runs). Not proved equivalent.
     - hand injection, all cores, counters
   * - 25
     - core
     - row-1 flag of message entry 2 stuck at 0
       (``ldpc_variable_unit.sv``:100)
     - ``workload``: the ``noisy`` frames of the sustained run, one of which
       falls on ``u_core0``. A frame that converges hides the changed
       message.
     - hand injection, partition check
   * - 95
     - core
     - edge SRAM write enabled in test mode (``ldpc_sram_2p.sv``:19,
       ``u_bank0.u_even``)
     - Not caught. It differs only with ``test_mode`` high, which the bench
       holds low as the interface note requires in operation. Not equivalent.
     - hand injection
   * - 103
     - core
     - ``reads_active_q | read_valid`` stuck at 0 in the accumulator's
       ``busy`` (``ldpc_accumulator.sv``:1062)
     - Not caught. ``writes_active_q`` is set with the reads at the start and
       clears only at the last group's write-back, which needs that group's
       reads, so ``busy`` never changes. Not proved equivalent.
     - hand injection, all cores
   * - 107
     - core
     - channel SRAM write enabled in test mode (``ldpc_sram_2p.sv``:19,
       ``u_channel.u_sram``)
     - Not caught, test mode only, as 95.
     - hand injection
   * - 0
     - top
     - bit 1 of the fine rotation index of position 20 stuck at 0
       (``ldpc_write_funnel.sv``:38, ``u_core3``)
     - Not caught. Position 20 then reads lane 16 or 17 instead of 18 or 19,
       and lanes 12 to 23 of the source are constant zero inside the
       funnel. ``make survivor-proofs`` proves the changed funnel equal to
       the RTL with the equivalence checker, and ``make signoff`` runs it.
       The same proof fails for position 8, which carries data
       (``make survivor-proofs-broken``).
     - hand injection, all cores, proof
   * - 17
     - top
     - edge SRAM read enabled in test mode (``ldpc_sram_2p.sv``:18,
       ``u_core2.u_bank1.u_even``)
     - Not caught, test mode only, as 95.
     - hand injection
   * - 18
     - top
     - bit 1 of the count of unsatisfied checks over lanes 0 to 6 stuck at 0
       (``ldpc_parity_count.sv``:17, ``u_core3``)
     - ``registers``: the ``checkpair`` frame on ``u_core3`` stops after the
       first iteration with parity good and two wrong bits
     - hand injection, mutated netlist
   * - 20
     - top
     - ``clear_count`` steps from 3 back to 2 while the flush waits
       (``ldpc_input_fifo.sv``:169)
     - Not caught. After a ``rst_n`` of 11 ``clk`` cycles or more,
       ``s_axis_tready`` rises one ``dmd_clk`` cycle later. The interface
       note allows up to 20 cycles, and the design takes at most 13 in these
       runs, so a test from the note cannot tell the two apart. Not
       equivalent.
     - hand injection with longer resets
   * - 92
     - top
     - channel bank ``read_enable_q`` stuck at 1 (``ldpc_channel_bank.sv``:21,
       ``u_core0``)
     - Not caught. The extra reads only change the macro output between
       requests, which nothing samples, and a read never changes the array.
       Not proved equivalent.
     - hand injection, all cores
   * - 94
     - top
     - odd edge SRAM also read for a single read of an even word
       (``ldpc_edge_bank.sv``:30, ``u_core3.u_bank1``)
     - Not caught. The odd word of a single read is never used. Not proved
       equivalent.
     - hand injection, all cores
   * - 99
     - top
     - ``tag_q`` takes ``frame_tag`` in every idle cycle
       (``ldpc_sequencer.sv``:380, ``u_core3``)
     - Not caught. The result port takes the tag only when a frame finishes,
       and both designs load the same ``frame_tag`` in the cycle that leaves
       idle. Not proved equivalent: the equivalence checker ends without an
       answer on the core (``make proof-tag-every-idle``, 600 s, with and
       without the reset named), since the proof needs the two tags to be
       equal only outside idle.
     - hand injection, all cores
   * - 100
     - top
     - ``skid_start`` stuck at 0 (``ldpc_dispatcher.sv``:102)
     - ``workload``: the ninth frame of the sustained run waits in the
       dispatcher's skid register, loses its start flag and never comes out,
       so the run ends by watchdog. In ``backpressure`` the first such frame
       is dropped by ``dmd_rst_n``, and the beat that the mutant sent on
       blocks the load bus, which keeps the second frame out of the skid
       register.
     - hand injection, mutated netlist
   * - 104
     - top
     - ``return_valid & return_mask[lane]`` stuck at 1 for lane 8 of slot 1,
       item 6 (``ldpc_accumulator.sv``:384, ``u_core2``)
     - Not caught. The extra loads come while the returning tag still names
       slot 1, item 6 after its last read, when the funnel output holds, or
       from a lane outside the read's mask. Lane 8 is then loaded again
       before the group is computed, since the only slot-1 reads of item 6
       without it are the head of rate-1/2 group 9, whose tail follows, and
       the last rate-2/3 group, which has four lanes. No compute step in the
       ten runs read a lane 8 that differs from the unchanged RTL. Not
       proved equivalent.
     - hand injection, all cores, counters

The three test-mode mutants would be seen by a simulation that checks the
SRAM enables during scan shift, not by this bench.

Not covered
-----------

- The read-to-write distance of each edge word (R9) is not visible at the
  ports, and the bench may not reach inside the design. It needs an assertion
  in the core's RTL.
- Events of one kind in consecutive ``clk`` cycles cannot be made from the
  ports, since frame-done events are at least 32 cycles apart and drops follow
  the input rate.
- The ``clk`` cycle in which a register write takes effect cannot be seen, so
  a ``COUNT_CLEAR`` or ``IRQ_STATUS`` write that meets an event is checked
  only for a result of 0 or 1 and for no lost event.
- A read taken after a write to the same address may return either value.
  Register bits outside the defined fields, and the value read back after
  ``MAX_ITER`` is written with 0, are not checked.
- ``dmd_rst_n`` is never applied after a frame's last beat was taken while
  some of its beats are still in the input FIFO. The FIFO drains within a few
  ``clk`` cycles unless no core can take the frame, and then the frame is
  still being taken in, so the case cannot be set up from the ports.
- After a reset, ``s_axis_tready`` is held only to the limit of 20
  ``dmd_clk`` cycles. The design takes at most 13 in these runs, so a release
  that comes a cycle or two late still passes (top mutant 20).
- ``test_mode`` stays at 0. The interface note says that test mode disables
  the SRAMs, but it gives no result at the ports for a frame sent in test
  mode, so the bench does not check it.
- The count of unsatisfied checks is tested with two of them in lanes 0 and
  1, and in lanes 5 and 6, of one group. Other small counts that fall in one
  group are not set up.

Release 1.2
-----------

Release 1.2 added ``STATUS.input_pending`` (bit 9). Its checks were first a
patch to the bench, applied with the ECO, and are now part of the bench:

- Every ``STATUS`` check that covered bits 3 to 0 and 8 now covers bit 9.
  The idle reads at the end of ``rate12``, ``rate23``, ``rate45``,
  ``registers`` and ``workload`` and the read after reset in ``registers``
  expect 0. The read in ``registers`` with ``CTRL.enable`` at 0 in a frame
  expects bit 9 at 0, because the input has then been idle for 300
  ``dmd_clk`` cycles and the frame's core takes every beat that waits.
- ``STATUS`` is read during each reset of one domain and just after it,
  which covers finding P4 of the design review, while the input stalls, and
  at the third ``clk`` edge after single beats.

Reads around a reset
~~~~~~~~~~~~~~~~~~~~

During ``rst_n`` and ``dmd_rst_n`` the register port is not in reset, so the
bench reads ``STATUS`` once while the reset is held and again as the first
access after its release. The first read is offered four ``dmd_clk`` and six
``clk`` cycles after the reset falls, since the interface note has the flush
running after four cycles of each clock, and two ``clk`` cycles are added as
for any data in ``clk``. It must be accepted before the release. From then on
``input_pending`` must read 0 until a beat is taken at ``s_axis``, so both
reads must return before the next beat is taken, or the run fails as a bench
error. The resets were lengthened to make room for the first read.

.. list-table::
   :header-rows: 1

   * - run
     - reset
     - traffic when the reset falls
     - checked
   * - ``reset_clk``
     - ``rst_n``, 24 ``clk`` cycles (8 before)
     - input streaming, no longer paused
     - bits 9, 8 and 3 to 0 read 0 in both reads
   * - ``reset_dmd``
     - ``dmd_rst_n``, 16 ``dmd_clk`` cycles (6 before)
     - input streaming, no longer paused
     - bit 9 reads 0 in both reads
   * - ``backpressure``
     - ``dmd_rst_n``, 16 ``dmd_clk`` cycles (6 before)
     - input FIFO full, bit 9 read as 1 just before
     - bit 9 reads 0 in both reads
   * - ``settings``
     - ``axil_rst_n``, 5 ``axil_clk`` cycles
     - input paused in a frame, bit 9 read as 0 just before
     - bit 9 reads 0 and bit 8 reads 1 after the reset

In ``reset_clk`` the first access after the reset is now this ``STATUS``
read, and ``REVISION`` is read next. During ``axil_rst_n`` the register port
itself is in reset, so no read can be made. The first access after it stays
the read of ``MAX_ITER``, and ``STATUS`` is read next. The input pauses for
this reset because ``input_pending`` has no known value while beats flow.

Reads while the input stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While frames stream freely the bench does not check the bit, because its
value then depends on when the frame assembler takes each beat. It checks
the bit where its value is certain:

- In ``backpressure``, after each of the two stalls has lasted 300
  ``dmd_clk`` cycles, the FIFO is full and bit 9 must read 1. In
  ``workload`` the same read follows the stall of the ninth frame. The run
  fails as a bench error if ``s_axis_tready`` rises during such a read.
- In ``workload`` the ninth frame, which waits for a core, is let in one beat
  at a time, and ``STATUS`` is read 32 ``clk`` cycles after each beat. When
  the input then stalls with H beats taken, 32 of them are FIFO words and one
  is the beat held for the frame assembler, so bit 9 must have read 1 once
  H - 32 beats were in. The design stalls at H = 35 and reads 1 from 3 beats
  on. This takes the FIFO's 32 beats as words apart from the held beat, as
  the interface note describes them.

Reads as single beats arrive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note has the bit at 1 for a read accepted at the third ``clk``
edge after the ``dmd_clk`` edge that took a beat, counting from the first
``clk`` edge at least a flop's setup time later. In ``registers`` the first
frame after the settings are written is let in one beat at a time, for 24
beats. Before each beat ``STATUS`` is read, and only a beat that finds bit 9
at 0 is judged. The bench takes the first ``clk`` edge at least 1 ns after
the beat, and if that edge is also an ``axil_clk`` edge it offers a
``STATUS`` read half a ``clk`` cycle later, so that the read is accepted at
the third edge. Bit 9 must read 1. A read accepted at another edge, or fewer
than 8 judged beats, fails the run as a bench error. In a run of
``make eco-bench`` 16 of the 24 beats were judged (the other 8 had a first
edge that was not an ``axil_clk`` edge), and ``registers`` grew from 67.7 to
71.0 us of simulated time.

Hand injection
~~~~~~~~~~~~~~

We injected each change below into a copy of the patched RTL and ran the
ten runs through sign-off's bench check (``--only lock,design,bench`` with
the copy's design file), with the reads at the third edge in the bench. The
unchanged patched RTL passes every run. In sign-off's bench check, the
release 1.1 RTL with the release 1.2 bench fails five runs: ``registers``,
``settings`` and ``reset_clk`` on ``REVISION``, and ``backpressure`` and
``workload`` on bit 9 at the stalls (a run before the reads at the third
edge were added).

.. list-table::
   :header-rows: 1

   * - change
     - failing runs
   * - ``!read_flush &&`` dropped from ``input_pending``
     - ``backpressure`` and ``reset_dmd``: the read during ``dmd_rst_n``
       gives 1
   * - ``||`` made ``&&``
     - ``registers``: 0 at the third edge, and ``workload``: 0 with 3 of 35
       beats in
   * - ``|| beat_valid`` dropped
     - ``workload``: 0 with 3 of 35 beats in
   * - ``!read_empty ||`` dropped
     - ``registers``: 0 at the third edge after a lone beat
   * - ``!read_flush`` inverted
     - ``backpressure``, ``registers``, ``reset_dmd`` and ``workload``
   * - ``!read_empty`` inverted
     - ``rate12``, ``rate23``, ``rate45``, ``settings``, ``registers`` and
       ``workload``: the idle reads give 1
   * - ``input_pending`` tied to 0
     - ``backpressure``, ``registers`` and ``workload``
   * - ``input_pending`` tied to 1
     - every run but ``malformed``
   * - ``STATUS`` bit 9 taken from ``frame_open``
     - ``backpressure``, ``settings`` and ``registers`` (no beat finds bit
       9 at 0, so none is judged, a bench error)
   * - ``input_pending`` moved to ``STATUS`` bit 10
     - ``backpressure``, ``registers`` and ``workload``
   * - ``STATUS`` bit 9 tied to 0
     - ``backpressure``, ``registers`` and ``workload``

With ``!read_flush &&`` dropped, both reads in ``reset_clk`` still give 0.
The ``clk`` reset also clears the read side's copy of the write pointer, and
the write side has cleared its pointer before the release, so only a
``dmd_rst_n`` shows the fault. With ``!read_empty ||`` dropped, the bit
shows only the held beat. A FIFO word with no held beat lasts one ``clk``
cycle, because the held beat is loaded as soon as a word shows, so the bit
rises one cycle late. Only the reads at the third edge after single beats
catch it, and every other run passes. The top's sign-off configuration
plants this change as a fault, which its bench check must fail.

Run time and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle counts change only in ``backpressure`` (17,955), ``reset_clk``
(4,619), ``reset_dmd`` (4,481) and, with the reads at the third edge,
``registers`` (8,381). Sign-off's ``rtl_simulation_s`` was
measured with the two benches run in turn at a machine load of about 6,
before the reads at the third edge were added.

.. list-table::
   :header-rows: 1

   * - bench
     - first run
     - second run
   * - release 1.1 on its RTL
     - 25.8 s
     - 22.8 s
   * - release 1.2 on the patched RTL
     - 23.7 s
     - 21.5 s

With the reads at the third edge, the two benches were run three times in
turn through sign-off's bench check alone (``--only bench``) on run 018's
build of commit ``929c344``, at machine loads of 0.4 to 2.6 with nothing
else running. Each run passed 15 of 15 items with 1,342 and 3,390 cycles.

.. list-table::
   :header-rows: 1

   * - bench
     - first run
     - second run
     - third run
   * - release 1.1 on its RTL
     - 21.5 s
     - 27.6 s
     - 32.5 s
   * - release 1.2 on the patched RTL
     - 23.6 s
     - 32.2 s
     - 27.9 s

The figure moves by a third between runs of the same bench on a quiet
machine, so the 394 cycles that the reads at the third edge add to
``registers`` cannot be told apart from that spread. Every run stays under
the 40 s aim.

In run 018 the ECO's configuration also ran sign-off's coverage, mutant and
gate-level checks on the patched copy. With the reads at the third edge, they
passed with run 017's mutant and coverage figures, and the gate-level runs of
``registers`` judged 16 beats as the RTL run did.

Not run:

- A ``rst_n`` short enough to end before the write side clears its pointer.
