# Hemstitch-LDPC

Hemstitch-LDPC is a decoder for the CCSDS AR4JA LDPC codes with k = 1,024 at
rates 1/2, 2/3 and 4/5, built for IHP SG13G2 at 118 MHz. The top level,
`ldpc_top`, takes 4-bit soft symbols on an AXI4-Stream input, decodes them in
four copies of a hardened partition, `ldpc_core`, and returns decoded frames
in order on an AXI4-Stream output, with an AXI4-Lite register file. Each core
runs a turbo-style offset min-sum schedule over 12 message lanes and keeps
its edge messages and channel values in five two-port 512x32 SRAMs, 20 in
all.

![Routed top level](runs/ldpc_top_route.png)

## Release 1.2

Release 1.2 is a metal-only ECO of release 1.1's routed top. `REVISION`
reads 0x0102, and `STATUS` gains bit 9, `input_pending`, which is 1 while a
beat waits on the input FIFO's read side and is 0 during every flush
(`doc/interface.rst`). Release 1.1's RTL, testbench, model and flow scripts
are unchanged; the change is the patches in `eco/`, which make applies to a
copy under `build/eco/src/`, and the stage `flow/metal_eco.tcl` with the
top's edits in `flow/ldpc_top/metal_eco.tcl` (`doc/signoff.rst`, "Release 1.2
ECO"). The core is not touched.

One `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
`fcabb7b`, with an empty build folder, built release 1.1, signed it off, ran
the ECO stage on the finished 1.1 top and signed the ECO off (run 014,
`runs/014-release-1.2.rst`, 126 minutes):

```
SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF OPEN ldpc_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, record
make signoff: OPEN
```

- The ECO uses 9 spare cells: an `o21ai` and three `buf_4` along a 1.2 mm
  path, a `nor2` and two `nand2` beside the register file, and the spare
  tie cells of `REVISION` bits 0 and 1. No cell is added, moved, resized or
  removed, fill and decap included. The 20 nets whose pins change are routed
  again and no other wire moves (`frozen`: base layers, ports, pins, outline
  and clock tree unchanged, 23 nets differ, three of which only lost their
  wire with their one load).
- Open: `ldpc_top_eco` is not signed off, because sign-off's frozen check
  counts the two spare `REVISION` tie cells as added (`cells_added` = 2),
  although both stand in the start layout at the same places. This is listed
  in `signoff/pending` as a fault of the command, and the project's own
  count (`make eco-cells-unchanged`: 0 added, removed, moved and resized)
  stands in. Every other check of the ECO passed.
- The project's checks for 1.2 read the ECO's folders: scan shift through
  every chain of the ECO's netlist, flat timing in both modes at both
  corners, the exception report and the views (`make views` gives the top's
  1.2 views). `make eco-core-unchanged` shows the core's cell in the ECO's
  GDS equal to 1.1's and its GDS, LEF and Liberty unchanged.
- The ECO's top has the figures of the 1.1 top (setup +0.596 ns, hold
  +0.148 ns, 201.98 mW, flat timing unchanged), and the new path into
  `STATUS` bit 9 has +1.894 ns in the flow's timer. Run 014's core and 1.1
  top figures equal run 012's in every digit.
- The release commit is `72a479a`, which adds run 014's record to the
  code of `fcabb7b`, the commit that ran; later commits change only
  documents, except `5d0cae4`, which makes the ECO's start copy wait for
  the core's views (a plain `make metal-eco` from an empty build folder
  stopped on the missing core GDS before), and `428f500`, which adds the
  stricter antenna check to `make signoff` and its bad-layout case to CI
  without changing a layout, and `216c4ce`, which doubles the time-outs of
  the top's two sign-off configurations.
- Release check: a plain `make signoff` from a clean checkout of commit
  `7e41906`, with an empty build folder, on version 1.6d of the sign-off
  command, gave the same three lines with sign-off's `record` check passing
  for the core, the 1.1 top and the ECO (30, 31 and 32 checks passed). Every
  recorded figure came out equal to run 014's, the four routed pictures
  that it draws equal to the committed ones byte for byte, and the ECO's
  `cells_added` was still 2 (run 015,
  `runs/015-release-check-1.2.rst`, 128 minutes).
- A stricter antenna check, which takes no net as protected by a diode
  that only a higher metal joins, found no item in the core, the 1.1 top or
  the ECO's top. A plain `make signoff` of commit `428f500`, which adds it,
  gave the same three lines again with `record` passing for all three
  (run 016, `runs/016-antenna-strict.rst`, 135 minutes).
- A plain `make signoff` of commit `216c4ce`, which doubles the top
  configurations' time-outs, gave the same three lines, `record` passing
  for all three, the same DEF files, netlists and pictures, and GDS files
  that differ only in their dates (run 017, `runs/017-time-outs.rst`, 121
  minutes).
- The interface note gives the delay from an accepted beat to
  `STATUS.input_pending`, and the release 1.2 bench reads the bit at that
  edge after single beats, so a bit that rises one `clk` cycle late fails
  `registers`. The ECO's configuration plants that fault for its bench
  check. A plain `make signoff` of commit `929c344`, which adds both, gave
  the same three lines, `record` passing for all three, the same DEF files,
  netlists and pictures, and `faults` passing 2 of 2 for the ECO (run 018,
  `runs/018-input-pending.rst`, 124 minutes).

## Release 1.1

Release 1.1 signs off both levels on the kit's current cell Liberty, with
spare groups and decap cells in both layouts and a `REVISION` register
(0x0101) at the top whose bits come from tie cells. One
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
`80d9be4`, with an empty build folder, gave `SIGNOFF PASS` for `ldpc_core`
(28 checks) and `ldpc_top` (29 checks), and every project check passed
(run 012, `runs/012-release-1.1.rst`, 77 minutes). `signoff/pending` is
empty.

- The RTL freeze of release 1.1 is commit `5ca8ed4`. It adds `REVISION` and
  its tie-cell wrapper to the register file, the only RTL change since
  `f7daa2a`, and this release is its reason.
- Sign-off, the flow, synthesis and flat timing now read one library. The
  move in slack on the 1.0 layouts and the trace of the top's smallest hold
  margin are in the run record, and the top's flow now repairs hold with a
  0.2 ns margin.
- Spares: 36 groups in a core (1.5% of its placed cells) and 63 at the top
  (10.3%), listed with their positions in `doc/integration.rst`. Decap:
  40,744 cells (1,336 pF) in a core and 167,102 (5,886 pF) at the top.
- Release check: a plain `make signoff` from a clean checkout of commit
  `a3038a3`, which holds run 012's recorded figures, with an empty build
  folder, gave `SIGNOFF PASS` for `ldpc_core` (30 checks) and `ldpc_top`
  (31 checks) with sign-off's `record` and `lock` checks passing, and every
  project step passed (run 013, 72 minutes). Both levels' layouts were
  equal to run 012's byte for byte, and every figure came out the same. The
  release commit is `a3038a3`; later commits change only documents.
- Release 1.2 is made on this release's layout (above).

## Release 1.0

Both levels are signed off. One `make signoff` from a clean checkout of
commit `4444c1c`, with an empty build folder, rebuilt both levels to GDS and
gave `SIGNOFF PASS` for `ldpc_core` (29 checks) and `ldpc_top` (30 checks),
and every project check passed: scan shift through all 22 chains, the
four-state reset simulations, flat timing at both corners, the bank-map and
floorplan checks, the exception report and the hand-off views (run 010,
`runs/010-closure.rst`). `signoff/pending` is empty.

Release 1.0's RTL is frozen at commit `f7daa2a`. It differs from the first freeze
(`d1fe262`) only in the declarations of four register arrays of the check
unit and the read funnel, which are now packed so that synthesis and the
sign-off RTL check name their bits alike (review finding C2).

- Signed off: both layouts at the outline derived at freeze (core
  1,870.08 x 1,186.92 um at 51.9% starting utilization, top
  4,161.12 x 2,774.52 um), with the die-area goals met; the hand-off views
  (`make views`, listed in `doc/integration.rst`); the bank map and the
  sustained run (1,342, 1,187 and 1,094 cycles an iteration at rates 1/2,
  2/3 and 4/5, bench `workload`).
- Release check: a plain `make signoff` from a clean checkout of commit `fe2785d`, which holds run 010's recorded figures, with an empty build folder, gave `SIGNOFF PASS` for both levels with sign-off's `record` check passing (every main figure within 2% of `runs/signoff.csv`), and every project step passed. Both levels' figures came out equal in every digit (run 011, 84 minutes). The release commit is `fe2785d`; later commits change only documents.
- Open: the points under "Known weaknesses".

## Targets and results

Figures come from run 012 (`runs/012-release-1.1.rst`), one `make signoff`
from a clean checkout of commit `80d9be4`. Run 014 (release 1.2, commit
`fcabb7b`) gave the same figure in every row, for both levels of 1.1 and for
the top after the ECO, and runs 015 to 018 (commits `7e41906`,
`428f500`, `216c4ce` and `929c344`) reproduced the recorded figures again. Those of release 1.0 are in `runs/010-closure.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 118 MHz, slack >= 0 | +0.213 ns core, +0.596 ns top | run 012 |
| hold at every corner | slack >= 0 | +0.105 ns core, +0.148 ns top | run 012 |
| `axil_clk` 59 MHz, `dmd_clk` 72 MHz, shift at 25 MHz | met | met in sign-off's `slack` check | run 012 |
| iteration, every rate | <= 1,400 cycles | 1,342 at 1/2, 1,187 at 2/3, 1,094 at 4/5 | bench `workload`, run 012 |
| frame interval, rate 1/2, ten iterations, four cores | <= 3,500 cycles | 3,390 | bench `workload`, run 012 |
| static IR drop per level | <= 1.5% | 0.079% core, 0.117% top (estimate) | run 012 |
| partition starting utilization | 52% | 51.9% (scan-ready netlist) | floorplan check, run 012 |
| die area at freeze | core <= 2,220,000 um2, top <= 11,560,000 um2 | 2,219,635 um2, 11,545,111 um2 | sign-off `goals`, run 012 |
| top outline | 3:2 | 4,161.12 x 2,774.52 um, 1.4998 | floorplan check, run 012 |
| channels between partitions | <= 40 um | 40 um | floorplan check, run 012 |
| keep-out, 300 um south-west | nothing below TopMetal1 | clean | floorplan check, run 012 |
| cells | about 18,000 a core, 11,000 top | 30,262 a core, 7,565 top (synthesis) | run 012 |
| DRC, LVS, antenna | clean | clean at both levels; the stricter antenna check finds no item in the core, the 1.1 top or the ECO | run 012; antenna check run 016 |
| flat timing across the hierarchy, `func` and `shift` | slack >= 0 | `func` +0.236 ns setup (slow), +0.105 ns hold (fast); `shift` +4.739 ns and +0.105 ns | `make flat-timing`, run 012 |
| mutants caught | 85% all, 70% control | core 93.3% and 85%, top 90% and 80% | run 012 |
| line and branch coverage | 90% | core 99.8% and 99.0%, top 99.7% and 98.8% | run 012 |
| power on the workload, typical corner | reported | 47.98 mW a core, 202.0 mW top with cores (estimate) | run 012 |

## Known weaknesses

- Release 1.2's ECO configuration is open, not signed off: sign-off's frozen
  check counts the two spare `REVISION` tie cells as added (listed as a
  `tool:` row in `signoff/pending`; `make eco-cells-unchanged` stands in).
  Tried again with signoff 1.6d on a fresh build of commit `5d0cae4`
  (`--only frozen,goals`), in the whole run 015 of commit `7e41906`, on
  run 015's build alone, in the whole run 016 of commit `428f500`, on
  run 016's build alone, in the whole run 017 of commit `216c4ce`, on run
  017's build alone, in the whole run 018 of commit `929c344`, and twenty-two
  times on run 018's build alone:
  `frozen` passed and `cells_added` was still 2. In the netlists that the
  frozen check writes, the two tie cells are the only cells that go from an
  empty port list in the start to a connection in the final (174,307 empty
  in the start, 174,305 in the final), which matches the count. A trial
  `except` entry in the `[frozen]` table naming the two cells (on run 017's
  build, not committed) made `frozen` fail with "names that match no
  change": the check's items see no change in these cells while its figure
  counts them, so the configuration gives them no such entry. Given the
  start as a database in place of the DEF (on run 017's build, not
  committed), the check's reader refuses the flow's own saved database
  (schema revision 0.139 against 0.129), and a database that the open
  OpenROAD writes from the start DEF gives `frozen` passing and
  `cells_added` 2 again, so the configuration keeps the DEF. Trial copies
  of run 018's start DEF given as the final layout (not committed) show
  the cause without the ECO: one net added on `spare_revision_0`'s output
  alone gives `cells_added` 1, and `REVISION` bit 2's tie cell taken off its
  net gives `cells_removed` 1, with no component changed and `frozen`
  passing (`doc/signoff.rst`, "Release 1.2 ECO").
- The ECO's edits name nets of the 1.1 top by the names that synthesis gave
  them. The stage checks each one's driver first, so a 1.1 build that names
  them otherwise stops the stage rather than wiring it wrongly.
- The release 1.2 bench judges the rise of `STATUS.input_pending` on the
  beats of one frame in `registers` alone (16 of 24 beats, those whose third
  `clk` edge is an `axil_clk` edge). Elsewhere it reads the bit only where
  the interface fixes its value for a long time.
- Sign-off's routing check of the top spends 19 to 22 minutes (run 014),
  20 to 27 minutes (run 015), 22 to 26 minutes (run 016), 18 to 26
  minutes (run 017) and 20 to 27 minutes (run 018) on each of its two tiles, against a 30-minute time-out
  that a run beside another whole run once reached. Since commit `216c4ce`
  the top's two configurations set `patience = 2`, which doubles each
  time-out; no tile has yet needed the longer time, and the tool does not
  print the value, so the setting is seen only to change no result.
- The stricter antenna check holds every net to the ratio limit of 200 and
  reads only the GDS files; it is the project's own check and does not
  replace sign-off's `antenna`. It takes about 52 minutes a top, beside the
  ECO's sign-off in `make signoff`, and is not in CI, which runs only its
  bad-layout case.

- A core is 30,262 cells against the requirements' estimate of 18,000; the
  plan is corrected in `doc/specification.rst`. LANES stays 12, since the
  iteration bound needs it.
- After `rst_n` falls, up to two soft-symbol beats can still be accepted while
  the decoder enters reset, and they are lost (`doc/interface.rst`, reset
  table). The requirement that no port accepts a transfer while the logic
  behind it is in reset is therefore met only from the second `dmd_clk` edge.
- Input ports at the top are timed from a reference register near the mean
  clock arrival, so a port path carries the skew to its capture flop, and
  sign-off's extraction puts the top's trunk wires later than the flow's.
  The top's flow repairs hold with 0.2 ns of margin to cover this, and the
  delay cells that this puts on the `m_axis_tready` input give the top's
  worst setup slack (+0.596 ns, against +1.314 ns at 1.0).
- A spare group has two tie cells of each value where the plan names one,
  because a tie cell may drive eight pins and a group has 26 to tie.
- Decap fills every gap, so most of the top's 167,102 decap cells sit in the
  empty rows of the arms. They make sign-off's routing check of the top
  several times longer (2,923 s into its run against 317 s at 1.0). With
  them and the spares the top counts over 10,000 cells, so its DRC now runs
  without the kit's extra rules, as the core's does.
- The top's timing across the core ports, its power and its IR drop rest on
  the core's Liberty views, so they are estimates (`doc/integration.rst`).
- Both levels' decks run without the kit's extra rules, as a release run
  does for blocks of over 10,000 cells. The top's ran them up to release 1.0.
- The accumulator's read checker covers the edge memory only, not the
  decision store; the row-1 parity timing is checked in the core regression,
  not in the top-level bench.
- Twelve surviving mutants have no test (`doc/testbench.rst`). Three differ
  only in test mode, which the functional bench holds low; the scan
  simulation checks the SRAMs stay off in shift but is not part of the mutant
  check. Sign-off's survivor proofs at the top stop at the memory limit
  (32 GB in `make signoff`, 24 GB in CI), so none is proved there. One, the
  write funnel's position-20 change, is proved equal by
  `make survivor-proofs`, which `make signoff` runs. The sequencer's idle-tag
  change is not proved: the equivalence checker gives no answer.
- The hold cut on the reset bypass in `shift` rests on the resets staying
  inactive while `scan_en` is high. The shift testbenches assert it, so a
  tester's pattern is held to it only through those simulations. The beat
  registers' crossing bound is covered only structurally, by sign-off's
  `crossings`.
- The smaller core outline is tighter west of the load pins (global routing
  up to 124% of what the detailed router can fill in one build, with no edge
  short of real tracks); detailed routing is clean.
- The AR4JA permutation figures were typed in from one public transcription
  of the Blue Book's tables; no second source for M = 128 to 512 was found.
- The bench's ten runs took 31 to 35 s of CPU on a quiet machine and about
  40 s under heavy load at release 1.0, against the 40 s aim. The release
  1.1 and 1.2 benches, run three times each on run 018's build at loads
  under 3, took 21.5 to 32.5 s, a spread of a third between runs of the
  same bench (`doc/testbench.rst`).
- One-bit register arrays that the RTL writes one element at a time still
  pair correctly in the RTL check; one assigned as a whole would break the
  check's naming again.
- The lint waiver for the edge bank's spare read bits names its signals,
  but the simulator's lint ignores waivers by name, so `tests/unit/lint.sh`
  turns each into a waiver for the line that declares the signal.

## Using the repository

The test command is `bash .ci/run`. It runs the model's checks, the unit tests
and core regression, the top-level testbench with coverage and mutants
through the sign-off command, the core through global placement with its
floorplan, scan and equivalence checks, early sign-off of both levels and the
reset simulations, in about 10 minutes on 15 cores. The bench step runs
beside the others.

| command | what it does |
|---|---|
| `make model-test vectors-check bank-map cycles` | reference model self-test, vectors, bank-map check, cycle count |
| `make bank-map-corrupt` | the bank-map check on three corrupted maps, each of which must fail |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make units core-regress` | unit testbenches and the core against every vector case |
| `make bench` | the top-level testbench through the sign-off command |
| `make gds-core abstract-core gds-top` | both levels from RTL to GDS, with the core's views |
| `make signoff` | rebuilds both levels from empty folders and runs the full sign-off of each and the project's own checks |
| `make exception-report` | the endpoints under each timing exception of the top, per mode |
| `make flat-timing` | both levels timed flat in `func` and `shift` at the slow and fast corners (after `make signoff`) |
| `make scan-reset-in-shift` | each reset pulsed in mid-shift, which the shift testbenches' assertion must catch |
| `make decap-missing` | the core's finishing stage on a layout without decap, which must stop |
| `make survivor-proofs survivor-proofs-broken` | the equivalence proof of a surviving mutant, and the same proof on a change that must fail |
| `make views` | collects the hand-off views into `build/views/` |
| `make antenna-strict antenna-strict-bad` | the stricter antenna check of the three finished GDS files (about 50 minutes), and the same check on a small layout that must fail it |

`build/` is a scratch folder and may be a link to a larger disk.
`make signoff SIGNOFF_RECORD=--record` writes the run's figures to
`runs/signoff.csv`, which a plain `make signoff` then compares against.

## Tools

The project needs the `signoff` command, which is the sign-off: only its
`SIGNOFF PASS` signs a level off. It also needs the IHP SG13G2 kit in
`$PDK_ROOT` and Python 3 with numpy. Synthesis, place and route, simulation
and equivalence run on four installed tools, whose versions and steps are in
`tools/README.rst`. Of the open tools, `make signoff` runs OpenROAD for the
layout pictures, KLayout's Python module for the GDS merge and the ECO's
comparison of the core, KLayout for a stricter copy of the kit's antenna
deck (`doc/signoff.rst`, "Stricter antenna check"), and ngspice with the
kit's models for the decap cells' capacitance. Yosys and
Verilator are not run by the project; the sign-off command brings its own.

## Documents

- `doc/specification.rst`: the specification, with the schedule, memories,
  units, clocks and budgets
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/decoding.rst`, `doc/model.rst`, `doc/bank_map.rst`: arithmetic, model
  and bank map
- `doc/core_control.rst`, `doc/core_units.rst`, `doc/top_units.rst`: RTL notes
- `doc/floorplan.rst`, `doc/scan.rst`, `doc/checks.rst`, `doc/signoff.rst`:
  implementation notes
- `doc/design_review.rst`: review findings and their cover
- `doc/testbench.rst`: the test plan, run times and the surviving mutants
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/`: the run table and run records
- `signoff/pending`: what is not met yet
