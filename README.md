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

## Release 1.3

Release 1.3 lays the top out again from RTL, and no soft-symbol beat or
register transfer is accepted once the logic behind its port is in reset.
`rst_n` now enters `dmd_clk` first, where its copy lowers `s_axis_tready`,
and the `clk` domain takes its reset only from that copy, so the decoder
enters reset two `clk` edges after the input has stopped, at any phase of
`rst_n` against either clock. `s_axis_tready` is also gated by the
synchronized `dmd_rst_n`, and the three AXI4-Lite readies by the
synchronized `axil_rst_n`. `REVISION` reads 0x0103, and the RTL keeps
release 1.2's `STATUS.input_pending`. The interface gives the edges at which
each reset acts (`doc/interface.rst`, "Reset timing"), and `rst_n` now needs
`dmd_clk` to run as well as `clk`. The core is unchanged. A review of the
new reset order from the requirements and the plan alone worked entry,
release and overlapping resets and found no fault in the order. Its minor
findings are stated in the documents (`doc/design_review.rst`, P6 and P7).

One `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
`b336aaf`, with an empty build folder, built both levels, signed them off
and ran every project step (run 019, `runs/019-reset-order.rst`, 35
minutes):

```
SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS ldpc_top: 31 passed; not applicable: frozen, rebuilt, record
make signoff: PASS
```

- The top's bench has a new run, `reset_entry`, which resets each port 16
  times at random phases into traffic at full rate. On this RTL no transfer
  is taken once the logic behind the port is in reset; on release 1.2's RTL
  18 beats were taken after the decoder had entered reset, 16 at the third
  `dmd_clk` edge after `dmd_rst_n` fell and 13 AXI4-Lite transfers at the
  third `axil_clk` edge after `axil_rst_n` fell. Three planted faults, one
  for each mend, fail it in sign-off's `faults` check (4 of 4 with the
  late `input_pending` bit).
- `make units` now also runs the top's input FIFO bench, with the plain and
  the jittered synchronizer, and its register-file bench, both brought up to
  this RTL.
- The top's figures: setup +0.308 ns (slow), hold +0.147 ns (fast),
  202.13 mW with the cores, static drop 0.100%, 7,513 cells after synthesis,
  mutants 93.3% and 80% for control, coverage 99.7% of lines and 99.0% of
  branches. Flat timing gives +0.221 ns setup and +0.072 ns hold in `func`.
  The core's figures equal run 012's.
- Release 1.2's metal-only ECO is no longer built. Its files are in `eco/`
  (`eco/README.rst`) and run at commit `929c344`, and the pending row of its
  frozen count went with it. `signoff/pending` is empty.
- Release check: a plain `make signoff` from a clean checkout of commit
  `510e694`, which adds run 019's record to the code of `b336aaf`, with an
  empty build folder, gave `SIGNOFF PASS` for `ldpc_core` (30 checks) and
  `ldpc_top` (32 checks) with sign-off's `record` check passing, and every
  project step passed. Both levels' final DEF files equal run 019's, and the
  pictures that it draws equal the committed ones (run 020, recorded in
  `runs/019-reset-order.rst`, 35 minutes). The release commit is `510e694`;
  later commits change only documents.
- Open: the points under "Known weaknesses".

## Release 1.2

Release 1.2 was a metal-only ECO of release 1.1's routed top. `REVISION`
read 0x0102, and `STATUS` gained bit 9, `input_pending`. The ECO used 9
spare cells and added, moved, resized or removed none. It was not signed
off, because sign-off's frozen check counted the two spare `REVISION` tie
cells that it connected as added (`cells_added` = 2), although both stood in
the start layout at the same places. The project's own count of the start
and final components found no cell added, removed, moved or resized, and
every other check of the ECO passed. So it stayed in the whole runs 014 to
018 (commits `fcabb7b`, `7e41906`, `428f500`, `216c4ce` and `929c344`) and
in twenty-two more tries on run 018's build, the last on version 1.6d of
the sign-off command (`doc/signoff.rst`, "Release 1.2 ECO", and
`runs/018-input-pending.rst`). The release commit is `72a479a`. The ECO's
patches, stage, configuration and checks are kept in `eco/` and run at
commit `929c344`. Release 1.3 replaces it with a layout from RTL.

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
- Release 1.2 was made on this release's layout (above).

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

Figures come from run 019 (`runs/019-reset-order.rst`), one `make signoff`
from a clean checkout of commit `b336aaf`, which built release 1.3. The
core's figures equal run 012's (release 1.1, commit `80d9be4`) in every
row. Those of release 1.0 are in `runs/010-closure.rst`, and those of the
release 1.1 and 1.2 tops in `runs/012-release-1.1.rst` and
`runs/018-input-pending.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 118 MHz, slack >= 0 | +0.213 ns core, +0.308 ns top | run 019 |
| hold at every corner | slack >= 0 | +0.105 ns core, +0.147 ns top | run 019 |
| `axil_clk` 59 MHz, `dmd_clk` 72 MHz, shift at 25 MHz | met | met in sign-off's `slack` check | run 019 |
| iteration, every rate | <= 1,400 cycles | 1,342 at 1/2, 1,187 at 2/3, 1,094 at 4/5 | bench `workload`, run 019 |
| frame interval, rate 1/2, ten iterations, four cores | <= 3,500 cycles | 3,390 | bench `workload`, run 019 |
| static IR drop per level | <= 1.5% | 0.079% core, 0.100% top (estimate) | run 019 |
| partition starting utilization | 52% | 51.9% (scan-ready netlist) | floorplan check, run 019 |
| die area at freeze | core <= 2,220,000 um2, top <= 11,560,000 um2 | 2,219,635 um2, 11,545,111 um2 | sign-off `goals`, run 019 |
| top outline | 3:2 | 4,161.12 x 2,774.52 um, 1.4998 | floorplan check, run 019 |
| channels between partitions | <= 40 um | 40 um | floorplan check, run 019 |
| keep-out, 300 um south-west | nothing below TopMetal1 | clean | floorplan check, run 019 |
| cells | about 18,000 a core, 11,000 top | 30,262 a core, 7,513 top (synthesis) | run 019 |
| DRC, LVS, antenna | clean | clean at both levels; the stricter antenna check finds no item in either | run 019 |
| flat timing across the hierarchy, `func` and `shift` | slack >= 0 | `func` +0.221 ns setup (slow), +0.072 ns hold (fast); `shift` +4.745 ns and +0.072 ns | `make flat-timing`, run 019 |
| mutants caught | 85% all, 70% control | core 93.3% and 85%, top 93.3% and 80% | run 019 |
| line and branch coverage | 90% | core 99.8% and 99.0%, top 99.7% and 99.0% | run 019 |
| power on the workload, typical corner | reported | 47.98 mW a core, 202.1 mW top with cores (estimate) | run 019 |

## Known weaknesses

- `rst_n` reaches the `clk` domain only through `dmd_clk`, so a decoder
  reset does nothing while `dmd_clk` is stopped, and both clocks must run
  through it (`doc/interface.rst`, "Clocks and resets"). No test stops
  `dmd_clk` during a reset.
- The bench's `reset_entry` run does not show a first synchronizer stage
  that resolves late, the shortest legal `rst_n`, resets of two domains
  together, test mode or input with gaps, and its `awready` fault is caught
  in only 3 of its 16 resets with seed 5. No bench writes `IRQ_STATUS` or
  `COUNT_CLEAR` during a reset of `rst_n`, which the interface says has no
  effect.
- The input FIFO's unit bench cannot tell a binary write pointer from a Gray
  one, since each side moves one step a cycle in simulation, and no
  simulation shows that the three cycles for which the cleared pointer is
  held are needed.
- The bench judges the rise of `STATUS.input_pending` on the
  beats of one frame in `registers` alone (16 of 24 beats, those whose third
  `clk` edge is an `axil_clk` edge). Elsewhere it reads the bit only where
  the interface fixes its value for a long time.
- Sign-off's routing check of the top spent 18 to 27 minutes on each of its
  two tiles in runs 014 to 018, against a 30-minute time-out that a run
  beside another whole run once reached, and 8 and 9 minutes in run 019.
  Since commit `216c4ce` the top's configuration sets `patience = 2`, which
  doubles each time-out; no tile has yet needed the longer time, and the
  tool does not print the value, so the setting is seen only to change no
  result.
- The stricter antenna check holds every net to the ratio limit of 200 and
  reads only the GDS files; it is the project's own check and does not
  replace sign-off's `antenna`. It runs beside the other steps of
  `make signoff` from the end of the layout, and is not in CI, which runs
  only its bad-layout case.

- A core is 30,262 cells against the requirements' estimate of 18,000; the
  plan is corrected in `doc/specification.rst`. LANES stays 12, since the
  iteration bound needs it.
- Input ports at the top are timed from a reference register near the mean
  clock arrival, so a port path carries the skew to its capture flop, and
  sign-off's extraction puts the top's trunk wires later than the flow's.
  The top's flow repairs hold with 0.2 ns of margin to cover this, and the
  delay cells that this puts on the `m_axis_tready` input give the top's
  worst setup slack (+0.308 ns in run 019, +0.596 ns at 1.1 and +1.314 ns
  at 1.0).
- A spare group has two tie cells of each value where the plan names one,
  because a tie cell may drive eight pins and a group has 26 to tie.
- Decap fills every gap, so most of the top's 167,258 decap cells sit in the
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
  1.3 bench has eleven runs, which took 24.3 s in run 019's RTL simulation
  and 27.6 to 29.9 s on a machine loaded to about 10.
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
| `make units core-regress` | unit testbenches, the top's input FIFO and register-file benches among them, and the core against every vector case |
| `make bench` | the top-level testbench through the sign-off command |
| `make gds-core abstract-core gds-top` | both levels from RTL to GDS, with the core's views |
| `make signoff` | rebuilds both levels from empty folders and runs the full sign-off of each and the project's own checks |
| `make exception-report` | the endpoints under each timing exception of the top, per mode |
| `make flat-timing` | both levels timed flat in `func` and `shift` at the slow and fast corners (after `make signoff`) |
| `make scan-reset-in-shift` | each reset pulsed in mid-shift, which the shift testbenches' assertion must catch |
| `make decap-missing` | the core's finishing stage on a layout without decap, which must stop |
| `make survivor-proofs survivor-proofs-broken` | the equivalence proof of a surviving mutant, and the same proof on a change that must fail |
| `make views` | collects the hand-off views into `build/views/` |
| `make antenna-strict antenna-strict-bad` | the stricter antenna check of both finished GDS files (up to about 50 minutes), and the same check on a small layout that must fail it |

`build/` is a scratch folder and may be a link to a larger disk.
`make signoff SIGNOFF_RECORD=--record` writes the run's figures to
`runs/signoff.csv`, which a plain `make signoff` then compares against.

## Tools

The project needs the `signoff` command, which is the sign-off: only its
`SIGNOFF PASS` signs a level off. It also needs the IHP SG13G2 kit in
`$PDK_ROOT` and Python 3 with numpy. Synthesis, place and route, simulation
and equivalence run on four installed tools, whose versions and steps are in
`tools/README.rst`. Of the open tools, `make signoff` runs OpenROAD for the
layout pictures, KLayout's Python module for the GDS merge, KLayout for a
stricter copy of the kit's antenna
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
- `eco/`: release 1.2's metal-only ECO, as it ran at commit `929c344`
- `signoff/pending`: what is not met yet
