Runs
====

Each row is one run of the flow. Slack is setup at the slow corner with OCV
and uncertainty, in ns, from placement parasitics up to the clock tree, from
the router's extraction after routing, and from sign-off's own extraction in
the sign-off rows. Hold is before the clock tree (ideal clocks) unless the
stage is the clock tree or later, and then the worst of the slow and fast
corners. Area is the standard cell area in um2, and utilization is that area
over the rows. Overflow counts the gcell edges left short of real tracks by
global routing, and DRC the router's markers after detailed routing. Figures
of the top up to run 005 rest on a core abstract written from the placed core
with ideal clocks, and those of run 007 on the routed core's views, so paths
inside the cores are not in them.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - utilization
   * - 001 core, first synthesis
     - 2026-12-21
     - uncommitted
     - global placement
     - -0.325
     - -1.437
     - -0.804
     - not run
     - not run
     - 765,421
     - 53.5%
   * - 001 core, first synthesis
     - 2026-12-21
     - uncommitted
     - placement repair
     - 0.555
     - 0.000
     - -0.801
     - not run
     - not run
     - 784,695
     - 54.8%
   * - 002 core, second synthesis
     - 2026-12-21
     - uncommitted
     - global placement
     - 0.153
     - 0.000
     - -0.806
     - not run
     - not run
     - 757,851
     - 52.9%
   * - 002 core, second synthesis
     - 2026-12-21
     - uncommitted
     - placement repair
     - 0.551
     - 0.000
     - -0.807
     - not run
     - not run
     - 769,726
     - 53.8%
   * - 002 core, second synthesis
     - 2026-12-21
     - uncommitted
     - clock tree (trial)
     - 0.365
     - 0.000
     - 0.100
     - not run
     - not run
     - 813,785
     - 56.8%
   * - 003 top, first synthesis
     - 2026-12-21
     - uncommitted
     - global placement
     - -12.917
     - -1142.042
     - 0.024
     - not run
     - not run
     - 138,815
     - 5.9%
   * - 003 top, first synthesis
     - 2026-12-21
     - uncommitted
     - placement repair
     - -0.641
     - -0.941
     - 0.025
     - not run
     - not run
     - 141,885
     - 6.0%
   * - 005 core, third synthesis
     - 2026-12-21
     - uncommitted
     - global placement
     - 0.091
     - 0.000
     - -0.804
     - not run
     - not run
     - 755,017
     - 52.7%
   * - 005 core, third synthesis
     - 2026-12-21
     - uncommitted
     - placement repair
     - 0.527
     - 0.000
     - -0.804
     - not run
     - not run
     - 772,119
     - 53.9%
   * - 005 top, second synthesis
     - 2026-12-21
     - uncommitted
     - global placement
     - -7.112
     - -332.089
     - 0.028
     - not run
     - not run
     - 138,071
     - 5.9%
   * - 005 top, second synthesis
     - 2026-12-21
     - uncommitted
     - placement repair
     - -0.510
     - -0.857
     - 0.029
     - not run
     - not run
     - 139,886
     - 5.9%
   * - 006 core, routed
     - 2026-12-21
     - uncommitted
     - clock tree
     - 0.219
     - 0.000
     - 0.100
     - not run
     - not run
     - 813,693
     - 56.8%
   * - 006 core, routed
     - 2026-12-21
     - uncommitted
     - detailed route
     - 0.209
     - 0.000
     - 0.066
     - 0
     - 0
     - 815,779
     - 57.0%
   * - 006 core, routed
     - 2026-12-21
     - uncommitted
     - sign-off slack and clocks
     - 0.318
     - 0.000
     - 0.048
     - 0
     - 0
     - 815,779
     - 57.0%
   * - 007 top, routed
     - 2026-12-21
     - uncommitted
     - clock tree
     - -0.956
     - -1.984
     - 0.111
     - not run
     - not run
     - 173,687
     - 7.4%
   * - 007 top, routed
     - 2026-12-21
     - uncommitted
     - detailed route
     - -0.320
     - -0.597
     - 0.105
     - 0
     - 0
     - 173,613
     - 7.4%
   * - 007 top, routed
     - 2026-12-21
     - uncommitted
     - ECO round
     - -0.307
     - -0.680
     - 0.124
     - 0
     - 0
     - 173,792
     - 7.4%
   * - 007 top, routed
     - 2026-12-21
     - uncommitted
     - sign-off slack and clocks
     - -0.337
     - -0.736
     - 0.131
     - 0
     - 0
     - 173,792
     - 7.4%
   * - 008 core, new RTL
     - 2026-12-21
     - uncommitted
     - clock tree
     - 0.241
     - 0.000
     - 0.100
     - not run
     - not run
     - 823,679
     - 57.5%
   * - 008 core, new RTL
     - 2026-12-21
     - uncommitted
     - detailed route
     - 0.016
     - 0.000
     - 0.078
     - 0
     - 0
     - 824,334
     - 57.6%
   * - 008 core, new RTL
     - 2026-12-21
     - uncommitted
     - sign-off slack and clocks
     - 0.114
     - 0.000
     - 0.062
     - 0
     - 0
     - 824,334
     - 57.6%
   * - 008 top, new RTL
     - 2026-12-21
     - uncommitted
     - clock tree
     - -1.420
     - -1.420
     - 0.109
     - not run
     - not run
     - 178,688
     - 7.6%
   * - 008 top, new RTL
     - 2026-12-21
     - uncommitted
     - ECO round
     - -0.678
     - -0.678
     - 0.126
     - 0
     - 0
     - 180,444
     - 7.7%
   * - 008 top, new RTL
     - 2026-12-21
     - uncommitted
     - sign-off slack and clocks
     - 0.862
     - 0.000
     - 0.131
     - 0
     - 0
     - 180,444
     - 7.7%
   * - 009 core, frozen RTL, ECO round
     - 2026-12-21
     - 026a6a6
     - sign-off, whole run
     - 0.272
     - 0.000
     - 0.117
     - 0
     - 0
     - 848,432
     - 72.1% with macros
   * - 010 core, outline at 52%
     - 2026-12-21
     - 4444c1c
     - sign-off, whole run (``make signoff``)
     - 0.296
     - 0.000
     - 0.114
     - 0
     - 0
     - 846,396
     - 73.4% with macros
   * - 010 top
     - 2026-12-21
     - 4444c1c
     - sign-off, whole run (``make signoff``)
     - 1.314
     - 0.000
     - 0.047
     - 0
     - 0
     - 179,090
     - 7.7%
   * - 012 core, release 1.1
     - 2026-12-22
     - 80d9be4
     - sign-off, whole run (``make signoff``)
     - 0.213
     - 0.000
     - 0.105
     - 0
     - 0
     - 862,927
     - 74.1% with macros
   * - 012 top, release 1.1
     - 2026-12-22
     - 80d9be4
     - sign-off, whole run (``make signoff``)
     - 0.596
     - 0.000
     - 0.148
     - 0
     - 0
     - 207,840
     - 8.9%
   * - 014 top, release 1.2 ECO
     - 2026-12-22
     - fcabb7b
     - sign-off, whole run (``make signoff``), after the metal-only ECO
     - 0.596
     - 0.000
     - 0.148
     - 0
     - 0
     - 207,840
     - 8.9%
   * - 019 top, trial, readies gated
     - 2026-12-24
     - 7628d9b
     - finish (flow)
     - -4.325
     - -12.971
     - 0.214
     - 0
     - 0
     - not read
     - 6.8% at floorplan
   * - 019 top, trial, flow false paths
     - 2026-12-24
     - aaecd14
     - sign-off groups without the bench (``--only``)
     - 1.032 (flow)
     - 0.000
     - 0.128 (flow)
     - 0
     - 0
     - not read
     - 6.8% at floorplan
   * - 019 top, trial, library bypass
     - 2026-12-24
     - 8f83aaf
     - finish (flow)
     - -4.620
     - -629.270
     - 0.058
     - 0
     - 0
     - not read
     - 6.8% at floorplan
   * - 019 core, release 1.3
     - 2026-12-24
     - b336aaf
     - sign-off, whole run (``make signoff``)
     - 0.213
     - 0.000
     - 0.105
     - 0
     - 0
     - 862,927
     - 74.1% with macros
   * - 019 top, release 1.3
     - 2026-12-24
     - b336aaf
     - sign-off, whole run (``make signoff``)
     - 0.308
     - 0.000
     - 0.147
     - 0
     - 0
     - 206,005
     - 8.8%

Records
-------

- ``001-core-first-synthesis.rst``: cell count, outline and first placement
  of the core.
- ``002-core-second-synthesis.rst``: placement and a trial clock tree after
  the RTL changed.
- ``003-top-placement.rst``: the top's crossings, test controls and the ready
  path into the cores.
- ``004-flow-checks.rst``: the checks of the continuous-integration flow, each
  seen to fail on a bad input.
- ``006-core-route.rst``: the core's clock tree, routing, sign-off slack and
  the technology LEF that sign-off reads.
- ``007-top-route.rst``: the top's clock trees, routing, ECO round, GDS and
  its one failing path.
- ``008-both-levels-current-rtl.rst``: both levels routed again on the new
  RTL and scan chains, with sign-off slack clean on both.
- ``009-signoff-frozen-rtl.rst``: whole sign-off runs of both levels on the
  frozen RTL, and the four faults that they found and that were fixed.
- ``010-closure.rst``: the outline at freeze, antenna at the core's pins,
  the RTL check's register names, the top's exceptions, CI time, and both
  levels to ``SIGNOFF PASS`` in one ``make signoff``, and its release check
  (run 011), which reproduced every figure.
- ``012-release-1.1.rst``: sign-off on the kit's current cell Liberty, the
  top's smallest hold margin traced, spare groups, revision ties and decap,
  the items left open at 1.0, and both levels to ``SIGNOFF PASS`` in one
  ``make signoff``, and its release check (run 013), which reproduced every
  figure.
- ``014-release-1.2.rst``: the metal-only ECO of release 1.2 on the finished
  1.1 top, with the spares used, the nets rerouted, slack before and after,
  the frozen figures and the open goal, in one ``make signoff`` that also
  rebuilt and signed off release 1.1.
- ``015-release-check-1.2.rst``: a plain ``make signoff`` of release 1.2
  from a clean checkout on the sign-off command's version 1.6d, with
  ``record`` passing at both levels and for the ECO, every recorded figure
  and the routed pictures equal to the committed ones, and the ECO's added-cell count
  unchanged.
- ``016-antenna-strict.rst``: the stricter antenna check of the three
  finished GDS files, first by hand on run 015's and then inside a plain
  ``make signoff`` that again reproduced every recorded figure, with the
  routing check's tile times and the ECO's added-cell count tried again.
- ``017-time-outs.rst``: the top configurations' doubled time-outs, the
  ECO's added-cell count tried again with the cells that the count takes,
  and a plain ``make signoff`` that again reproduced every recorded figure,
  with the routing check's tile times at both levels.
- ``018-input-pending.rst``: the rise of ``STATUS.input_pending`` given in
  the interface note and read by the release 1.2 bench at its edge, which
  catches a bit that rises one cycle late, planted as a fault in the ECO's
  sign-off, and a plain ``make signoff`` that again reproduced every
  recorded figure; after it, the ECO's added-cell count tried again and the
  bench's run times measured on its build.
- ``019-reset-order.rst``: the soft-symbol input and the register slave
  taking transfers after the logic behind them had entered reset, the new
  reset order and gated readies of release 1.3, four trial layouts of the
  top, the whole run that lays out and signs off release 1.3 from RTL, and
  the plain release check of the commit that records it (run 020).

Run 005 repeats both levels with the scripts as they stand, on RTL that had
changed again (45,484 core cells). It decided nothing new. The top's worst
path is still the ready path of run 003.

Pictures of the placed levels are ``ldpc_core_place.png`` and
``ldpc_top_place.png``, and of the routed levels ``ldpc_core_route.png`` and
``ldpc_top_route.png``, which show release 1.3 from run 019.
``ldpc_top_eco_route.png`` is the routed top of release 1.2, and
``ldpc_top_eco_region.png`` the wiring that its ECO changed (run 018).
